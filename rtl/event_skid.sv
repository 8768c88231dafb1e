// Event boundary buffer

module event_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [13:0] in_data,
  output logic        in_ready,
  output logic        head_valid,
  output logic [13:0] head_data,
  input  logic        head_take
);

  logic        ready_q;
  logic        head_valid_q;
  logic [13:0] head_data_q;
  logic        spare_valid_q;
  logic [13:0] spare_data_q;
  logic        push;
  logic        head_load;
  logic        spare_load;
  logic        head_valid_next;
  logic        spare_valid_next;

  // Gate ready with the asynchronously asserted reset
  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;

  // Refill the head from the spare entry first
  assign head_load = head_take | ~head_valid_q;
  assign spare_load = push & head_valid_q & ~head_take;
  assign head_valid_next = (head_valid_q & ~head_take) | spare_valid_q | push;
  assign spare_valid_next = (spare_valid_q & ~head_take) | spare_load;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= enable & ~spare_valid_next;
    end
  end

  // Move the entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (spare_load) begin
      spare_data_q <= in_data;
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_data_q;

endmodule
