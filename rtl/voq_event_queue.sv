// Coalescing event queue

module voq_event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [9:0]  push_voq,
  input  logic [3:0]  push_code,
  output logic        lost,
  output logic        head_valid,
  output logic [13:0] head_data,
  input  logic        head_ready,
  output logic [3:0]  waiting
);

  // The body holds 15 events in 16 slots, so a free slot is always there to
  // take a new event before the ready says whether it is kept.
  localparam int BODY_DEPTH = 15;
  localparam int BODY_SLOTS = 16;

  logic [9:0]  body_voq [BODY_SLOTS];
  logic [3:0]  body_code [BODY_SLOTS];
  logic [BODY_SLOTS-1:0] body_valid;
  logic [3:0]  read_pointer;
  logic [3:0]  write_pointer;
  logic [3:0]  body_count;
  logic        body_empty;
  logic        body_full;

  logic [BODY_SLOTS-1:0] body_match;
  logic        head_voq_match;
  logic [9:0]  oldest_voq;
  logic [3:0]  oldest_code;
  logic        oldest_match;
  logic [13:0] oldest_data;

  logic        append_stay;
  logic        take_stay;
  logic        to_head_stay;
  logic        write_stay;
  logic        lost_stay;
  logic        head_valid_stay;
  logic [13:0] head_data_stay;
  logic        append_leave;
  logic        take_leave;
  logic        to_head_leave;
  logic        write_leave;
  logic        head_valid_leave;
  logic [13:0] head_data_leave;

  logic        pop;
  logic        body_take;
  logic        body_write;

  assign body_empty = (body_count == 4'd0);
  assign body_full = (body_count == 4'(BODY_DEPTH));
  assign waiting = body_count;

  // Look for the VOQ among the waiting events
  always_comb begin
    for (int i = 0; i < BODY_SLOTS; i++) begin
      body_match[i] = body_valid[i] & (body_voq[i] == push_voq);
    end
  end

  assign head_voq_match = head_valid & (head_data[13:4] == push_voq);

  // Read the oldest body entry, with a code replaced now
  assign oldest_voq = body_voq[read_pointer];
  assign oldest_code = body_code[read_pointer];
  assign oldest_match = body_match[read_pointer];

  assign oldest_data = {oldest_voq, (push & oldest_match) ? push_code : oldest_code};

  // Decide for a head that stays
  assign append_stay = push & !head_voq_match & !(|body_match);
  assign take_stay = !head_valid & !body_empty;
  assign to_head_stay = append_stay & !head_valid & body_empty;
  assign write_stay = append_stay & !to_head_stay & !(head_valid & body_full);
  assign lost_stay = append_stay & head_valid & body_full;
  assign head_valid_stay = head_valid | take_stay | to_head_stay;

  always_comb begin
    if (take_stay) begin
      head_data_stay = oldest_data;
    end else if (to_head_stay) begin
      head_data_stay = {push_voq, push_code};
    end else if (push && head_voq_match) begin
      head_data_stay = {head_data[13:4], push_code};
    end else begin
      head_data_stay = head_data;
    end
  end

  // Decide for a head that leaves, which then matches nothing
  assign append_leave = push & !(|body_match);
  assign take_leave = !body_empty;
  assign to_head_leave = append_leave & body_empty;
  assign write_leave = append_leave & !to_head_leave;
  assign head_valid_leave = take_leave | to_head_leave;
  assign head_data_leave = take_leave ? oldest_data : {push_voq, push_code};

  // Pick by the ready, which arrives late from the spine
  assign pop = head_valid & head_ready;
  assign body_take = pop ? take_leave : take_stay;
  assign body_write = pop ? write_leave : write_stay;
  assign lost = !pop & lost_stay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? head_valid_leave : head_valid_stay;
    end
  end

  always_ff @(posedge clk) begin
    head_data <= pop ? head_data_leave : head_data_stay;
  end

  // Write new events into the free slot, and replace waiting codes

  always_ff @(posedge clk) begin
    for (int i = 0; i < BODY_SLOTS; i++) begin
      if (append_leave && write_pointer == 4'(i)) begin
        body_voq[i] <= push_voq;
        body_code[i] <= push_code;
      end else if (push && body_match[i]) begin
        body_code[i] <= push_code;
      end
    end
  end

  // Track the waiting entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_valid <= '0;
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      body_count <= 4'd0;
    end else begin
      for (int i = 0; i < BODY_SLOTS; i++) begin
        if (body_write && write_pointer == 4'(i)) begin
          body_valid[i] <= 1'b1;
        end else if (body_take && read_pointer == 4'(i)) begin
          body_valid[i] <= 1'b0;
        end
      end
      if (body_take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (body_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      case ({body_write, body_take})
        2'b10: body_count <= body_count + 4'd1;
        2'b01: body_count <= body_count - 4'd1;
        default: body_count <= body_count;
      endcase
    end
  end

  // Check that every VOQ waits at most once
  logic [BODY_SLOTS:0] match_vector;

  assign match_vector = {head_voq_match & !pop, body_match};

  assert property (@(posedge clk) disable iff (!rst_n) (match_vector & (match_vector - 1'b1)) == '0);

endmodule
