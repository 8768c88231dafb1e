// Profile commit handshake

module voq_profile_write (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        prof_wen,
  input  logic [4:0]  prof_waddr,
  input  logic [45:0] prof_wdata,
  output logic        busy,
  output logic        memory_write_enable,
  output logic [4:0]  held_row,
  output logic [45:0] held_data,
  output logic        bypass_active
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    REQUEST,
    WRITE,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;
  logic   held_clk;
  logic   request;
  logic   grant;
  logic   request_core;
  logic   grant_fabric;

  // Hold the committed row and profile until the memory is written
  clock_gate u_held_gate (
    .clk       (fabric_clk),
    .enable    (prof_wen & (state == IDLE)),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_row <= prof_waddr;
    held_data <= prof_wdata;
  end

  // Request, write once granted, and release
  // ARM waits for the grant of a commit cut short by a reset to fall first.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (prof_wen) begin
          state_next = ARM;
        end
      end
      ARM: begin
        if (!grant_fabric) begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (grant_fabric) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!grant_fabric) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Drive the crossing request from its own flip-flop
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      state <= state_next;
      request <= (state_next == REQUEST) | (state_next == WRITE);
    end
  end

  assign memory_write_enable = (state == WRITE);
  assign busy = (state != IDLE);

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Bypass the row from the cycle the request is seen
  // The grant follows the bypass by a cycle, and the bypass ends a cycle after
  // the request falls, so no read of the row can overlap the memory write.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bypass_active <= 1'b0;
      grant <= 1'b0;
    end else begin
      bypass_active <= request_core;
      grant <= bypass_active & request_core;
    end
  end

  sync_2ff u_grant_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (grant),
    .q     (grant_fabric)
  );

  // Check that no commit arrives while one is in progress
  assert property (@(posedge fabric_clk) disable iff (!fabric_rst_n) !(prof_wen && state != IDLE));

endmodule
