// Watermarks, status events and sweep

module voq_watermark
  import voq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        config_write,
  input  logic [1:0]  config_address,
  input  logic [23:0] config_data,
  // verilator lint_off UNUSEDSIGNAL
  input  operation_t  operation_e5,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0] depth_after_e5,
  input  logic        dram_before_e5,
  input  logic        dram_after_e5,
  input  logic        empty_before_e5,
  input  logic [1:0]  level_before_e5,
  output logic [1:0]  level_e5,
  output logic        event_valid,
  output logic [13:0] event_data,
  input  logic        event_ready,
  output logic        refresh_valid,
  output logic [9:0]  refresh_voq,
  input  logic        refresh_issue
);

  localparam logic [23:0] WATERMARK_RESET [3] = '{24'h00_0800, 24'h00_4000, 24'h04_0000};

  logic [23:0] watermark [3];
  logic [2:0]  watermark_clk;
  logic        watermark_write;

  logic [2:0]  above;
  logic        nonempty_after;
  logic [3:0]  code_e5;
  logic        changed_e5;

  logic        event_e6;
  logic [9:0]  voq_e6;
  logic [3:0]  code_e6;
  logic        lost;
  logic        lost_e7;
  logic [9:0]  voq_e7;
  logic [3:0]  events_waiting;
  logic [5:0]  refresh_flight;
  logic [2:0]  refresh_flight_count;
  logic        sweep_room;
  logic        pending_valid;

  // Hold each watermark behind its own clock gate
  for (genvar i = 0; i < 3; i++) begin : g_watermark
    clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | (config_write & (config_address == 2'(i)))),
      .test_mode (test_mode),
      .gated_clk (watermark_clk[i])
    );

    logic [23:0] stored;

    always_ff @(posedge watermark_clk[i]) begin
      if (!rst_n) begin
        stored <= WATERMARK_RESET[i];
      end else begin
        stored <= config_data;
      end
    end

    assign watermark[i] = stored;
  end

  assign watermark_write = config_write & (config_address != 2'd3);

  // Compare the new depth with the watermarks
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      above[i] = depth_after_e5 >= watermark[i];
    end
  end

  always_comb begin
    if (above[2]) begin
      level_e5 = 2'd3;
    end else if (above[1]) begin
      level_e5 = 2'd2;
    end else if (above[0]) begin
      level_e5 = 2'd1;
    end else begin
      level_e5 = 2'd0;
    end
  end

  assign nonempty_after = (depth_after_e5 != 24'd0);
  assign code_e5 = {nonempty_after, dram_after_e5, level_e5};
  assign changed_e5 = (nonempty_after == empty_before_e5) | (dram_after_e5 != dram_before_e5) | (level_e5 != level_before_e5);

  // Raise an event on a changed code, and on every refresh
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_e6 <= 1'b0;
    end else begin
      event_e6 <= operation_e5.refresh | ((operation_e5.enqueue | operation_e5.dequeue) & changed_e5);
    end
  end

  always_ff @(posedge clk) begin
    voq_e6 <= operation_e5.voq;
    code_e6 <= code_e5;
  end

  // Queue the event, or mark the VOQ pending when the queue is full
  voq_event_queue u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (event_e6),
    .push_voq   (voq_e6),
    .push_code  (code_e6),
    .lost       (lost),
    .head_valid (event_valid),
    .head_data  (event_data),
    .head_ready (event_ready),
    .waiting    (events_waiting)
  );

  // Register a lost event ahead of the pending bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_e7 <= 1'b0;
    end else begin
      lost_e7 <= lost;
    end
  end

  always_ff @(posedge clk) begin
    voq_e7 <= voq_e6;
  end

  voq_pending u_pending (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_all       (watermark_write),
    .set_valid     (lost_e7),
    .set_voq       (voq_e7),
    .refresh_valid (pending_valid),
    .refresh_voq   (refresh_voq),
    .refresh_issue (refresh_issue)
  );

  // Count refreshes on their way to the queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_flight <= 6'd0;
    end else begin
      refresh_flight <= {refresh_flight[4:0], refresh_issue};
    end
  end

  always_comb begin
    refresh_flight_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      refresh_flight_count = refresh_flight_count + 3'(refresh_flight[i]);
    end
  end

  // Hold the sweep while four events wait or are on their way, so that a
  // sweep keeps the queue short and a real status change is not held behind it.
  assign sweep_room = (5'(events_waiting) + 5'(refresh_flight_count)) < 5'd4;
  assign refresh_valid = pending_valid & sweep_room;

endmodule
