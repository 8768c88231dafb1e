// Two-entry descriptor buffer

module voq_input_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        accept_enable,
  input  logic        in_valid,
  input  logic [48:0] in_data,
  output logic        in_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [48:0] head_data
);

  logic [48:0] entry [2];
  logic [1:0]  entry_clk;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        accept;

  assign accept = in_valid & in_ready;

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & (write_pointer == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (entry_clk[i])
    );

    logic [48:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= in_data;
    end

    assign entry[i] = stored;
  end

  // Count the entries and move the pointers
  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !accept) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      in_ready <= accept_enable & (count_next != 2'd2);
    end
  end

  assign head_valid = (count != 2'd0);
  assign head_data = read_pointer ? entry[1] : entry[0];

  // Check against overrun and underrun
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && count == 2'd2 && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0));

endmodule
