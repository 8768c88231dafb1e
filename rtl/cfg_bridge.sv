// Configuration bridge

module cfg_bridge
  import voq_pkg::POOL_COUNT;
(
  input  logic                        test_mode,

  // Fabric side
  input  logic                        fabric_clk,
  input  logic                        fabric_rst_n,
  input  logic                        fabric_rst_raw_n,
  input  logic                        write_valid,
  input  logic [5:0]                  write_index,
  output logic [5:0]                  select_index,
  input  logic                        select_free,
  input  logic [31:0]                 select_data,
  input  logic                        level_request,
  input  logic [4:0]                  level_index,
  output logic                        level_done,
  output logic [31:0]                 level_data,
  output logic                        busy,
  output logic                        core_ready,

  // Core side
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        core_rst_raw_n,
  input  logic                        table_ready,
  input  logic [3:0]                  pipe_enq_ready,
  input  logic [3:0]                  pipe_deq_ready,
  output logic                        cfg_wen,
  output logic [1:0]                  cfg_waddr,
  output logic [23:0]                 cfg_wdata,
  output logic                        cfg_ready,
  output logic [7:0]                  fs_credits,
  output logic [POOL_COUNT-1:0][31:0] pool_limit,
  output logic                        snapshot_load,
  output logic [4:0]                  snapshot_index,
  input  logic [31:0]                 snapshot_data
);

  // Transfer kinds
  localparam logic [1:0] KIND_POOL = 2'd0;
  localparam logic [1:0] KIND_MISC = 2'd1;
  localparam logic [1:0] KIND_LOADED = 2'd2;
  localparam logic [1:0] KIND_LEVEL = 2'd3;

  // Fabric states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_REQUEST = 2'd1;
  localparam logic [1:0] STATE_RELEASE = 2'd2;

  logic                  core_reset_fabric_n;
  logic                  fabric_reset_core_n;
  logic                  link_fabric_rst_n;
  logic                  link_core_rst_n;

  // Fabric side
  logic [1:0]            state_q;
  logic [1:0]            state_next;
  logic                  busy_q;
  logic                  request_q;
  logic                  level_flag_q;
  logic                  ack_sync;
  logic [3:0]            pending_misc_q;
  logic [POOL_COUNT-1:0] pending_pool_q;
  logic                  pending_loaded_q;
  logic [3:0]            pending_misc_next;
  logic [POOL_COUNT-1:0] pending_pool_next;
  logic                  pending_loaded_next;
  logic                  pending_any;
  logic [1:0]            select_kind;
  logic [4:0]            select_number;
  logic                  launch_config;
  logic                  launch_level;
  logic [1:0]            held_kind_q;
  logic [4:0]            held_index_q;
  logic [31:0]           held_data_q;

  // Core side
  logic                  request_sync;
  logic                  ack_q;
  logic                  execute;
  logic                  cfg_wen_q;
  logic [1:0]            cfg_waddr_q;
  logic [23:0]           cfg_wdata_q;
  logic                  cfg_ready_q;
  logic [7:0]            fs_credits_q;
  logic [3:0]            enq_seen_q;
  logic [3:0]            deq_seen_q;
  logic                  core_ready_q;

  // Reset the handshake on either reset, each side in its own clock
  reset_sync u_core_reset_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_raw_n),
    .rst_n_out (core_reset_fabric_n)
  );

  reset_sync u_fabric_reset_core (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_raw_n),
    .rst_n_out (fabric_reset_core_n)
  );

  assign link_fabric_rst_n = fabric_rst_n & core_reset_fabric_n;
  assign link_core_rst_n = core_rst_n & fabric_reset_core_n;

  sync_2ff u_ack_sync (
    .clk   (fabric_clk),
    .rst_n (link_fabric_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (link_core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  // Pick the next register, watermarks and credits first and the loaded mark last
  assign pending_any = (pending_misc_q != 4'd0) | (pending_pool_q != '0) | pending_loaded_q;

  always_comb begin
    select_kind = KIND_LOADED;
    select_number = 5'd0;
    for (int i = POOL_COUNT - 1; i >= 0; i--) begin
      if (pending_pool_q[i]) begin
        select_kind = KIND_POOL;
        select_number = i[4:0];
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (pending_misc_q[i]) begin
        select_kind = KIND_MISC;
        select_number = i[4:0];
      end
    end
  end

  assign select_index = {select_kind == KIND_MISC, select_number};

  // Launch once the last transfer is released
  assign launch_config = (state_q == STATE_IDLE) & ~ack_sync & pending_any & select_free;
  assign launch_level = (state_q == STATE_IDLE) & ~ack_sync & ~pending_any & level_request;

  // Step the four-phase request
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (launch_config || launch_level) begin
          state_next = STATE_REQUEST;
        end
      end
      STATE_REQUEST: begin
        if (ack_sync) begin
          state_next = STATE_RELEASE;
        end
      end
      default: begin
        if (!ack_sync) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  // Mark each register write, clear the one launched
  always_comb begin
    pending_misc_next = pending_misc_q;
    pending_pool_next = pending_pool_q;
    pending_loaded_next = pending_loaded_q;
    for (int i = 0; i < 4; i++) begin
      if (write_valid && write_index == 6'd32 + 6'(i)) begin
        pending_misc_next[i] = 1'b1;
      end else if (launch_config && select_kind == KIND_MISC && select_number == 5'(i)) begin
        pending_misc_next[i] = 1'b0;
      end
    end
    for (int i = 0; i < POOL_COUNT; i++) begin
      if (write_valid && write_index == 6'(i)) begin
        pending_pool_next[i] = 1'b1;
      end else if (launch_config && select_kind == KIND_POOL && select_number == 5'(i)) begin
        pending_pool_next[i] = 1'b0;
      end
    end
    if (launch_config && select_kind == KIND_LOADED) begin
      pending_loaded_next = 1'b0;
    end
  end

  // Resend every register after either reset
  // Busy is registered from the next state, so a write in the following cycle already sees it.
  always_ff @(posedge fabric_clk) begin
    if (!link_fabric_rst_n) begin
      state_q <= STATE_IDLE;
      request_q <= 1'b0;
      level_flag_q <= 1'b0;
      pending_misc_q <= 4'hF;
      pending_pool_q <= '1;
      pending_loaded_q <= 1'b1;
      busy_q <= 1'b1;
    end else begin
      state_q <= state_next;
      request_q <= state_next == STATE_REQUEST;
      if (launch_config || launch_level) begin
        level_flag_q <= launch_level;
      end
      pending_misc_q <= pending_misc_next;
      pending_pool_q <= pending_pool_next;
      pending_loaded_q <= pending_loaded_next;
      busy_q <= (pending_misc_next != 4'd0) | (pending_pool_next != '0) | pending_loaded_next | (state_next != STATE_IDLE);
    end
  end

  // Hold the transfer until the next launch
  always_ff @(posedge fabric_clk) begin
    if (launch_config) begin
      held_kind_q <= select_kind;
      held_index_q <= select_number;
      held_data_q <= select_data;
    end else if (launch_level) begin
      held_kind_q <= KIND_LEVEL;
      held_index_q <= level_index;
    end
  end

  assign busy = busy_q;
  assign level_done = (state_q == STATE_REQUEST) & ack_sync & level_flag_q;
  assign level_data = snapshot_data;

  // Take a new request once, then hold the acknowledge until the request falls
  assign execute = request_sync & ~ack_q;

  always_ff @(posedge core_clk) begin
    if (!link_core_rst_n) begin
      ack_q <= 1'b0;
      cfg_wen_q <= 1'b0;
    end else begin
      if (execute) begin
        ack_q <= 1'b1;
      end else if (!request_sync) begin
        ack_q <= 1'b0;
      end
      cfg_wen_q <= execute & (held_kind_q == KIND_MISC) & (held_index_q[1:0] != 2'd3);
    end
  end

  // Drive the pipes' watermark writes
  always_ff @(posedge core_clk) begin
    if (execute && held_kind_q == KIND_MISC) begin
      cfg_waddr_q <= held_index_q[1:0];
      cfg_wdata_q <= held_data_q[23:0];
    end
  end

  assign cfg_wen = cfg_wen_q & core_rst_n;
  assign cfg_waddr = cfg_waddr_q;
  assign cfg_wdata = cfg_wdata_q;

  // Keep the top's own copies
  // Only a core reset returns them to their defaults.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ready_q <= 1'b0;
      fs_credits_q <= 8'd8;
    end else if (execute) begin
      if (held_kind_q == KIND_LOADED) begin
        cfg_ready_q <= 1'b1;
      end
      if (held_kind_q == KIND_MISC && held_index_q[1:0] == 2'd3) begin
        fs_credits_q <= held_data_q[7:0];
      end
    end
  end

  assign cfg_ready = cfg_ready_q;
  assign fs_credits = fs_credits_q;

  for (genvar i = 0; i < POOL_COUNT; i++) begin : g_limit
    logic        limit_clk;
    logic        limit_write;
    logic [31:0] limit_q;

    assign limit_write = execute & (held_kind_q == KIND_POOL) & (held_index_q == 5'(i));

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (limit_write | ~core_rst_n),
      .test_mode (test_mode),
      .gated_clk (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!core_rst_n) begin
        limit_q <= 32'hFFFF_FFFF;
      end else begin
        limit_q <= held_data_q;
      end
    end

    assign pool_limit[i] = limit_q;
  end

  // Take a pool level snapshot at the acknowledge
  assign snapshot_load = execute & (held_kind_q == KIND_LEVEL);
  assign snapshot_index = held_index_q;

  // Report core ready once the table, the configuration and every pipe are up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_seen_q <= 4'd0;
      deq_seen_q <= 4'd0;
      core_ready_q <= 1'b0;
    end else begin
      enq_seen_q <= enq_seen_q | pipe_enq_ready;
      deq_seen_q <= deq_seen_q | pipe_deq_ready;
      core_ready_q <= cfg_ready_q & table_ready & (enq_seen_q == 4'hF) & (deq_seen_q == 4'hF);
    end
  end

  sync_2ff u_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ready_q),
    .q     (core_ready)
  );

  // Checks
  no_launch_in_flight: assert property (@(posedge fabric_clk) disable iff (!link_fabric_rst_n) (launch_config || launch_level) |-> !request_q);
  level_data_held: assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n) level_done |-> (snapshot_data == $past(snapshot_data, 1)) && (snapshot_data == $past(snapshot_data, 2)));

endmodule
