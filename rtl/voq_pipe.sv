// Pipe partition

module voq_pipe
  import voq_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  fabric_clk,
  input  logic                  core_rst_n,
  input  logic                  fabric_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out,
  input  logic                  enq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           enq_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  enq_ready,
  input  logic                  deq_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]           deq_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  deq_ready,
  output logic                  adm_valid,
  output logic [31:0]           adm_data,
  input  logic                  adm_ready,
  output logic                  evt_valid,
  output logic [13:0]           evt_data,
  input  logic                  evt_ready,
  output logic                  pool_valid,
  output logic [4:0]            pool_id,
  output logic [14:0]           pool_delta,
  input  logic [POOL_COUNT-1:0] pool_full,
  input  logic                  cfg_wen,
  input  logic [1:0]            cfg_waddr,
  input  logic [23:0]           cfg_wdata,
  input  logic                  cfg_ready,
  input  logic                  prof_wen,
  input  logic [4:0]            prof_waddr,
  input  logic [45:0]           prof_wdata,
  output logic                  prof_busy
);

  logic                  core_reset_n;
  logic                  fabric_reset_n;

  logic [POOL_COUNT-1:0] pool_full_q;
  logic                  config_write;
  logic [1:0]            config_address;
  logic [23:0]           config_data;
  logic                  config_ready;
  logic                  running;

  logic                  enqueue_ready;
  logic                  enqueue_waiting;
  logic [48:0]           enqueue_head;
  logic                  enqueue_pop;
  logic                  dequeue_ready;
  logic                  dequeue_waiting;
  logic [48:0]           dequeue_head;
  logic                  dequeue_pop;

  logic                  clear_done;
  logic                  result_valid;
  logic                  result_release;
  logic                  refresh_valid;
  logic [9:0]            refresh_voq;
  logic                  refresh_issue;
  operation_t            issue_operation;
  logic [30:0]           issue_random;

  operation_t            operation_e3;
  operation_t            operation_e4;
  operation_t            operation_e5;
  logic [12:0]           average_e3;
  logic [12:0]           average_next_e5;
  logic [23:0]           depth_e4;
  entry_t                entry_e5;
  logic                  apply_e5;
  logic                  dram_set_e5;
  logic [12:0]           average_e5;
  logic [1:0]            level_e5;
  logic [23:0]           depth_after_e5;
  logic                  dram_before_e5;
  logic                  dram_after_e5;
  logic                  empty_before_e5;
  logic                  empty_after_e5;
  logic                  underflow_e5;

  profile_t              profile_e3;
  profile_t              profile_e4;
  profile_t              profile_e5;
  logic                  wred_hit_e5;

  logic                  event_valid;
  logic                  pool_valid_q;
  logic                  profile_busy;
  logic                  profile_write_enable;
  logic [4:0]            profile_held_row;
  logic [45:0]           profile_held_data;
  logic                  bypass_active;

  // Synchronize both resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_reset_n)
  );

  // Register the spine inputs
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pool_full_q <= '0;
      config_write <= 1'b0;
      config_ready <= 1'b0;
      running <= 1'b0;
    end else begin
      pool_full_q <= pool_full;
      config_write <= cfg_wen;
      config_ready <= cfg_ready;
      running <= clear_done & config_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    config_address <= cfg_waddr;
    config_data <= cfg_wdata;
  end

  // Buffer the descriptors
  voq_input_buffer u_enqueue_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .accept_enable (running),
    .in_valid      (enq_valid),
    .in_data       (enq_data[48:0]),
    .in_ready      (enqueue_ready),
    .pop           (enqueue_pop),
    .head_valid    (enqueue_waiting),
    .head_data     (enqueue_head)
  );

  voq_input_buffer u_dequeue_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .accept_enable (running),
    .in_valid      (deq_valid),
    .in_data       (deq_data[48:0]),
    .in_ready      (dequeue_ready),
    .pop           (dequeue_pop),
    .head_valid    (dequeue_waiting),
    .head_data     (dequeue_head)
  );

  // Issue one operation a cycle
  voq_arbiter u_arbiter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .issue_enable    (clear_done),
    .enqueue_valid   (enqueue_waiting),
    .enqueue_data    (enqueue_head),
    .enqueue_pop     (enqueue_pop),
    .dequeue_valid   (dequeue_waiting),
    .dequeue_data    (dequeue_head),
    .dequeue_pop     (dequeue_pop),
    .result_release  (result_release),
    .refresh_valid   (refresh_valid),
    .refresh_voq     (refresh_voq),
    .refresh_issue   (refresh_issue),
    .issue_operation (issue_operation),
    .issue_random    (issue_random)
  );

  // Read, forward and write the VOQ state
  voq_state u_state (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .clear_done        (clear_done),
    .issue_operation   (issue_operation),
    .operation_e3      (operation_e3),
    .operation_e4      (operation_e4),
    .operation_e5      (operation_e5),
    .average_e3        (average_e3),
    .average_next_e5   (average_next_e5),
    .depth_e4          (depth_e4),
    .apply_e5          (apply_e5),
    .dram_set_e5       (dram_set_e5),
    .average_e5        (average_e5),
    .level_e5          (level_e5),
    .entry_e5          (entry_e5),
    .depth_after_e5    (depth_after_e5),
    .dram_before_e5    (dram_before_e5),
    .dram_after_e5     (dram_after_e5),
    .empty_before_e5   (empty_before_e5),
    .empty_after_e5    (empty_after_e5),
    .underflow_e5      (underflow_e5)
  );

  // Read profiles, update averages and test WRED
  voq_wred u_wred (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .profile_read_enable  (enqueue_waiting),
    .profile_read_row     (enqueue_head[28:24]),
    .fabric_clk           (fabric_clk),
    .profile_write_enable (profile_write_enable),
    .profile_write_row    (profile_held_row),
    .profile_write_data   (profile_held_data),
    .bypass_active        (bypass_active),
    .bypass_row           (profile_held_row),
    .bypass_data          (profile_held_data),
    .issue_random         (issue_random),
    .operation_e3         (operation_e3),
    .operation_e4         (operation_e4),
    .operation_e5         (operation_e5),
    .average_e3           (average_e3),
    .sample_e4            (depth_e4[23:11]),
    .average_next_e5      (average_next_e5),
    .profile_e3           (profile_e3),
    .profile_e4           (profile_e4),
    .profile_e5           (profile_e5),
    .wred_hit_e5          (wred_hit_e5),
    .average_e5           (average_e5)
  );

  // Decide and queue the results
  voq_admission u_admission (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .operation_e3    (operation_e3),
    .operation_e5    (operation_e5),
    .profile_e3      (profile_e3),
    .profile_e4      (profile_e4),
    .profile_e5      (profile_e5),
    .pool_full       (pool_full_q),
    .depth_e4        (depth_e4),
    .wred_hit_e5     (wred_hit_e5),
    .entry_e5        (entry_e5),
    .dram_before_e5  (dram_before_e5),
    .empty_before_e5 (empty_before_e5),
    .empty_after_e5  (empty_after_e5),
    .underflow_e5    (underflow_e5),
    .apply_e5        (apply_e5),
    .dram_set_e5     (dram_set_e5),
    .result_valid    (result_valid),
    .result_data     (adm_data),
    .result_ready    (adm_ready),
    .result_release  (result_release),
    .pool_valid      (pool_valid_q),
    .pool_id         (pool_id),
    .pool_delta      (pool_delta)
  );

  // Compare watermarks, queue events and sweep
  voq_watermark u_watermark (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .config_write    (config_write),
    .config_address  (config_address),
    .config_data     (config_data),
    .operation_e5    (operation_e5),
    .depth_after_e5  (depth_after_e5),
    .dram_before_e5  (dram_before_e5),
    .dram_after_e5   (dram_after_e5),
    .empty_before_e5 (empty_before_e5),
    .level_before_e5 (entry_e5.level),
    .level_e5        (level_e5),
    .event_valid     (event_valid),
    .event_data      (evt_data),
    .event_ready     (evt_ready),
    .refresh_valid   (refresh_valid),
    .refresh_voq     (refresh_voq),
    .refresh_issue   (refresh_issue)
  );

  // Commit profiles from the fabric side
  voq_profile_write u_profile_write (
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_reset_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .test_mode           (test_mode),
    .prof_wen            (prof_wen),
    .prof_waddr          (prof_waddr),
    .prof_wdata          (prof_wdata),
    .busy                (profile_busy),
    .memory_write_enable (profile_write_enable),
    .held_row            (profile_held_row),
    .held_data           (profile_held_data),
    .bypass_active       (bypass_active)
  );

  // Gate every valid and ready with the reset of its domain
  assign enq_ready = enqueue_ready & core_reset_n;
  assign deq_ready = dequeue_ready & core_reset_n;
  assign adm_valid = result_valid & core_reset_n;
  assign evt_valid = event_valid & core_reset_n;
  assign pool_valid = pool_valid_q & core_reset_n;
  assign prof_busy = profile_busy & fabric_reset_n;

  // Leave the chains open until stitching
  assign scan_out = 4'd0;

endmodule
