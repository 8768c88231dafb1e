// Result queue with registered head

module voq_result_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_ready,
  output logic        pop
);

  // The body holds 7 results in 8 slots, so a push is written into the free
  // slot before the ready says whether it goes to the head instead.
  localparam int BODY_DEPTH = 7;
  localparam int BODY_SLOTS = 8;

  logic [31:0] body [BODY_SLOTS];
  logic [BODY_SLOTS-1:0] body_clk;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [2:0]  body_count;
  logic        head_load;
  logic        body_take;
  logic        body_write;
  logic [31:0] oldest;

  assign pop = head_valid & head_ready;
  assign head_load = !head_valid | pop;
  assign body_take = head_load & (body_count != 3'd0);
  assign body_write = push & !(head_load & (body_count == 3'd0));

  // Write the body through per-entry clock gates
  for (genvar i = 0; i < BODY_SLOTS; i++) begin : g_body
    clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 3'(i))),
      .test_mode (test_mode),
      .gated_clk (body_clk[i])
    );

    logic [31:0] stored;

    always_ff @(posedge body_clk[i]) begin
      stored <= push_data;
    end

    assign body[i] = stored;
  end

  // Move the oldest entry into the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= body_take | push;
    end
  end

  assign oldest = body[read_pointer];

  always_ff @(posedge clk) begin
    if (body_take) begin
      head_data <= oldest;
    end else if (head_load && push) begin
      head_data <= push_data;
    end
  end

  // Move the pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      body_count <= 3'd0;
    end else begin
      if (body_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (body_write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      body_count <= body_count + 3'(body_write) - 3'(body_take);
    end
  end

  // Check that a push always finds room
  assert property (@(posedge clk) disable iff (!rst_n) !(body_write && !body_take && body_count == 3'(BODY_DEPTH)));

endmodule
