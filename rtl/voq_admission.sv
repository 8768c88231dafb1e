// Admission decision and results

module voq_admission
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  operation_t            operation_e3,
  input  operation_t            operation_e5,
  input  profile_t              profile_e3,
  input  profile_t              profile_e4,
  input  profile_t              profile_e5,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [POOL_COUNT-1:0] pool_full,
  input  logic [23:0]           depth_e4,
  input  logic                  wred_hit_e5,
  // verilator lint_off UNUSEDSIGNAL
  input  entry_t                entry_e5,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  dram_before_e5,
  input  logic                  empty_before_e5,
  input  logic                  empty_after_e5,
  input  logic                  underflow_e5,
  output logic                  apply_e5,
  output logic                  dram_set_e5,
  output logic                  result_valid,
  output logic [31:0]           result_data,
  input  logic                  result_ready,
  output logic                  result_release,
  output logic                  pool_valid,
  output logic [4:0]            pool_id,
  output logic [14:0]           pool_delta
);

  logic signed [24:0] tail_margin_e3;
  logic signed [24:0] spill_margin_e3;
  logic signed [24:0] tail_margin_e4;
  logic signed [24:0] spill_margin_e4;
  logic [31:0]        pool_full_wide;
  logic               over_tail_e5;
  logic               over_spill_e5;
  logic               pool_full_e5;

  logic               mark_capable;
  logic               wred_drop;
  logic               to_dram;
  logic               pool_drop;
  logic               admit;
  logic [1:0]         reason;
  logic [4:0]         dequeue_pool;
  logic               dequeue_dram;
  logic [31:0]        result_e5;
  logic               pool_valid_e5;
  logic [4:0]         pool_id_e5;
  logic [14:0]        pool_delta_e5;

  logic               push_e6;
  logic [31:0]        result_e6;
  logic               pool_valid_e6;
  logic [4:0]         pool_id_e6;
  logic [14:0]        pool_delta_e6;

  // Subtract the length from the limits a stage early
  assign tail_margin_e3 = $signed({1'b0, profile_e3.tail_limit, 14'd0}) - $signed(25'(operation_e3.length));
  assign spill_margin_e3 = $signed({1'b0, profile_e3.spill, 14'd0}) - $signed(25'(operation_e3.length));

  always_ff @(posedge clk) begin
    tail_margin_e4 <= tail_margin_e3;
    spill_margin_e4 <= spill_margin_e3;
  end

  // Read pools at or above the count as not full
  always_comb begin
    pool_full_wide = '0;
    pool_full_wide[POOL_COUNT-1:0] = pool_full;
  end

  // Compare the exact depth with the limits
  always_ff @(posedge clk) begin
    over_tail_e5 <= $signed({1'b0, depth_e4}) > tail_margin_e4;
    over_spill_e5 <= $signed({1'b0, depth_e4}) > spill_margin_e4;
    pool_full_e5 <= pool_full_wide[profile_e4.pool];
  end

  // Decide the enqueue
  assign mark_capable = profile_e5.ecn & operation_e5.control[5];
  assign wred_drop = wred_hit_e5 & !mark_capable;
  assign to_dram = dram_before_e5 | over_spill_e5;
  assign pool_drop = to_dram & pool_full_e5;
  assign admit = operation_e5.enqueue & !over_tail_e5 & !wred_drop & !pool_drop;
  assign apply_e5 = operation_e5.dequeue | admit;
  assign dram_set_e5 = admit & to_dram;

  always_comb begin
    if (over_tail_e5) begin
      reason = 2'd1;
    end else if (wred_drop) begin
      reason = 2'd2;
    end else if (pool_drop) begin
      reason = 2'd3;
    end else begin
      reason = 2'd0;
    end
  end

  // Build the result word
  assign dequeue_dram = operation_e5.control[0];
  assign dequeue_pool = operation_e5.control[5:1];

  always_comb begin
    if (operation_e5.dequeue) begin
      result_e5 = {operation_e5.tag, entry_e5.head, empty_after_e5, 2'd0, dequeue_pool, 1'b0, 1'b0, dequeue_dram, !underflow_e5, 1'b1};
    end else begin
      result_e5 = {operation_e5.tag, entry_e5.tail, empty_before_e5, reason, profile_e5.pool, pool_full_e5, admit & wred_hit_e5 & mark_capable, dram_set_e5, admit, 1'b0};
    end
  end

  // Send the pool delta of a DRAM packet
  always_comb begin
    if (operation_e5.dequeue) begin
      pool_valid_e5 = dequeue_dram & (32'(dequeue_pool) < POOL_COUNT);
      pool_id_e5 = dequeue_pool;
      pool_delta_e5 = -15'(operation_e5.length);
    end else begin
      pool_valid_e5 = dram_set_e5 & (32'(profile_e5.pool) < POOL_COUNT);
      pool_id_e5 = profile_e5.pool;
      pool_delta_e5 = 15'(operation_e5.length);
    end
  end

  // Register the result and the delta, then the delta once more at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_e6 <= 1'b0;
      pool_valid_e6 <= 1'b0;
      pool_valid <= 1'b0;
    end else begin
      push_e6 <= operation_e5.enqueue | operation_e5.dequeue;
      pool_valid_e6 <= pool_valid_e5;
      pool_valid <= pool_valid_e6;
    end
  end

  always_ff @(posedge clk) begin
    result_e6 <= result_e5;
    pool_id_e6 <= pool_id_e5;
    pool_delta_e6 <= pool_delta_e5;
    pool_id <= pool_id_e6;
    pool_delta <= pool_delta_e6;
  end

  // Queue the results
  voq_result_queue u_results (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .push       (push_e6),
    .push_data  (result_e6),
    .head_valid (result_valid),
    .head_data  (result_data),
    .head_ready (result_ready),
    .pop        (result_release)
  );

endmodule
