// DRAM pool counters

module pool_counters
  import voq_pkg::POOL_COUNT;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [3:0]                  pool_valid,
  input  logic [3:0][4:0]             pool_id,
  input  logic [3:0][14:0]            pool_delta,
  input  logic [POOL_COUNT-1:0][31:0] pool_limit,
  input  logic                        snapshot_load,
  input  logic [4:0]                  snapshot_index,
  output logic [31:0]                 snapshot_data,
  output logic [POOL_COUNT-1:0]       pool_full
);

  logic [3:0][POOL_COUNT-1:0] hit_q;
  logic [3:0][14:0]            delta_q;
  logic [POOL_COUNT-1:0][31:0] count_q;
  logic [POOL_COUNT-1:0]       full_q;
  logic [31:0]                 snapshot_q;
  logic [31:0]                 snapshot_next;
  logic                        snapshot_clk;

  // Register the deltas with the pool decoded
  // An id of POOL_COUNT or above hits no pool.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < POOL_COUNT; i++) begin
          hit_q[p][i] <= pool_valid[p] & (pool_id[p] == i[4:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    delta_q <= pool_delta;
  end

  // Add the pool's deltas to the low 17 bits
  // The upper bits then move by one at most, so they are chosen from three precomputed values.
  for (genvar i = 0; i < POOL_COUNT; i++) begin : g_pool
    logic [3:0][14:0] addend;
    logic [18:0]      biased_sum;
    logic [18:0]      low_sum;
    logic [14:0]      upper;
    logic [14:0]      upper_up;
    logic [14:0]      upper_down;
    logic [31:0]      count_next;

    assign upper = count_q[i][31:17];
    assign upper_up = upper + 15'd1;
    assign upper_down = upper - 15'd1;

    // Bias each signed delta by 2^14, so that every addend is positive and a miss adds the bias alone
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        addend[p] = {~(hit_q[p][i] & delta_q[p][14]), delta_q[p][13:0] & {14{hit_q[p][i]}}};
      end
    end

    assign biased_sum = {2'b00, count_q[i][16:0]} + {4'd0, addend[0]} + {4'd0, addend[1]} + {4'd0, addend[2]} + {4'd0, addend[3]};
    assign low_sum = biased_sum - 19'd65536;

    // Hold at zero below and at the top above
    always_comb begin
      case (low_sum[18:17])
        2'b01: count_next = (upper == 15'h7FFF) ? 32'hFFFF_FFFF : {upper_up, low_sum[16:0]};
        2'b11: count_next = (upper == 15'h0000) ? 32'd0 : {upper_down, low_sum[16:0]};
        default: count_next = {upper, low_sum[16:0]};
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[i] <= 32'd0;
        full_q[i] <= 1'b0;
      end else begin
        count_q[i] <= count_next;
        full_q[i] <= count_q[i] >= pool_limit[i];
      end
    end
  end

  assign pool_full = full_q;

  // Hold one counter for a level read
  always_comb begin
    snapshot_next = 32'd0;
    for (int i = 0; i < POOL_COUNT; i++) begin
      if (snapshot_index == i[4:0]) begin
        snapshot_next = count_q[i];
      end
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
  );

  // Load the snapshot without reset, so that a core reset can't change it
  // while the fabric side takes it. It is read only after a load.
  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= snapshot_next;
  end

  assign snapshot_data = snapshot_q;

endmodule
