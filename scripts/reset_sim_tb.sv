// Reset from unknown state

`timescale 1ns/1ps

`define PROBE(index, signal) \
  assign probe[index] = signal; \
  initial probe_name[index] = `"signal`";

module reset_sim_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real FABRIC_PERIOD = 1.25;
  localparam int SETTLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 600;
  localparam int TOP_PROBES = 15;
  localparam int PIPE_PROBES = 11;
  localparam int PROBES = TOP_PROBES + 20 + 4 * PIPE_PROBES;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic [3:0] enq_ready;
  logic [3:0] deq_ready;
  logic [3:0] adm_valid;
  logic [3:0][31:0] adm_data;
  logic fs_valid;
  logic [255:0] fs_data;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [19:0] scan_out;

  // Every input at a known value: idle streams, results taken, bus idle, functional mode
  voq_engine dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .p0_enq_valid  (1'b0),
    .p0_enq_data   (64'd0),
    .p0_enq_ready  (enq_ready[0]),
    .p0_deq_valid  (1'b0),
    .p0_deq_data   (64'd0),
    .p0_deq_ready  (deq_ready[0]),
    .p0_adm_valid  (adm_valid[0]),
    .p0_adm_data   (adm_data[0]),
    .p0_adm_ready  (1'b1),
    .p1_enq_valid  (1'b0),
    .p1_enq_data   (64'd0),
    .p1_enq_ready  (enq_ready[1]),
    .p1_deq_valid  (1'b0),
    .p1_deq_data   (64'd0),
    .p1_deq_ready  (deq_ready[1]),
    .p1_adm_valid  (adm_valid[1]),
    .p1_adm_data   (adm_data[1]),
    .p1_adm_ready  (1'b1),
    .p2_enq_valid  (1'b0),
    .p2_enq_data   (64'd0),
    .p2_enq_ready  (enq_ready[2]),
    .p2_deq_valid  (1'b0),
    .p2_deq_data   (64'd0),
    .p2_deq_ready  (deq_ready[2]),
    .p2_adm_valid  (adm_valid[2]),
    .p2_adm_data   (adm_data[2]),
    .p2_adm_ready  (1'b1),
    .p3_enq_valid  (1'b0),
    .p3_enq_data   (64'd0),
    .p3_enq_ready  (enq_ready[3]),
    .p3_deq_valid  (1'b0),
    .p3_deq_data   (64'd0),
    .p3_deq_ready  (deq_ready[3]),
    .p3_adm_valid  (adm_valid[3]),
    .p3_adm_data   (adm_data[3]),
    .p3_adm_ready  (1'b1),
    .fs_valid      (fs_valid),
    .fs_data       (fs_data),
    .fs_credit     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // Control signals watched
  logic [PROBES-1:0] probe;
  string probe_name [PROBES];

  `PROBE(0, enq_ready[0])
  `PROBE(1, enq_ready[1])
  `PROBE(2, enq_ready[2])
  `PROBE(3, enq_ready[3])
  `PROBE(4, deq_ready[0])
  `PROBE(5, deq_ready[1])
  `PROBE(6, deq_ready[2])
  `PROBE(7, deq_ready[3])
  `PROBE(8, adm_valid[0])
  `PROBE(9, adm_valid[1])
  `PROBE(10, adm_valid[2])
  `PROBE(11, adm_valid[3])
  `PROBE(12, fs_valid)
  `PROBE(13, ahb_hreadyout)
  `PROBE(14, ahb_hresp)

  for (genvar i = 0; i < 20; i++) begin : g_scan
    assign probe[TOP_PROBES + i] = scan_out[i];
    initial probe_name[TOP_PROBES + i] = $sformatf("scan_out[%0d]", i);
  end

  // Partition ports on the spine, which no top port shows directly
  `define PIPE_PROBES(pipe, base) \
    `PROBE(base + 0, dut.u_pipe``pipe.evt_valid) \
    `PROBE(base + 1, dut.u_pipe``pipe.evt_ready) \
    `PROBE(base + 2, dut.u_pipe``pipe.pool_valid) \
    `PROBE(base + 3, dut.u_pipe``pipe.cfg_wen) \
    `PROBE(base + 4, dut.u_pipe``pipe.cfg_ready) \
    `PROBE(base + 5, dut.u_pipe``pipe.prof_wen) \
    `PROBE(base + 6, dut.u_pipe``pipe.prof_busy) \
    `PROBE(base + 7, dut.u_pipe``pipe.scan_out[0]) \
    `PROBE(base + 8, dut.u_pipe``pipe.scan_out[1]) \
    `PROBE(base + 9, dut.u_pipe``pipe.scan_out[2]) \
    `PROBE(base + 10, dut.u_pipe``pipe.scan_out[3])

  `PIPE_PROBES(0, TOP_PROBES + 20)
  `PIPE_PROBES(1, TOP_PROBES + 20 + PIPE_PROBES)
  `PIPE_PROBES(2, TOP_PROBES + 20 + 2 * PIPE_PROBES)
  `PIPE_PROBES(3, TOP_PROBES + 20 + 3 * PIPE_PROBES)

  // Clocks at their functional periods, the fabric phase chosen so that no
  // edge of one clock meets a falling edge of the other
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Sample on the falling edges of both clocks
  bit checking;
  realtime released;
  int unknown_samples [PROBES];
  realtime first_unknown [PROBES];
  realtime last_unknown [PROBES];
  realtime rose [PROBES];

  task automatic sample();
    for (int i = 0; i < PROBES; i++) begin
      if ($isunknown(probe[i])) begin
        last_unknown[i] = $realtime;
        if (checking) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_samples[i]++;
        end
      end else if (probe[i] === 1'b1 && rose[i] == 0.0 && released != 0.0) begin
        rose[i] = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge fabric_clk) sample();

  function automatic int core_cycles(realtime moment);
    return int'((moment - released) / CORE_PERIOD);
  endfunction

  initial begin
    int seed;
    realtime core_release;
    realtime fabric_release;
    automatic int failed = 0;
    automatic string last_name = "";
    automatic realtime last_time = 0.0;

    // Both resets asserted from the start, released a few cycles apart in a
    // seed-dependent order, each between clock edges
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    core_release = 6.0 * CORE_PERIOD + 0.13 + 0.1 * ((seed * 37) % 31);
    fabric_release = 5.0 * FABRIC_PERIOD + 0.23 + 0.1 * ((seed * 53) % 29);
    $display("reset: core_rst_n released at %0.2f ns, fabric_rst_n at %0.2f ns", core_release, fabric_release);

    fork
      #(core_release) core_rst_n = 1'b1;
      #(fabric_release) fabric_rst_n = 1'b1;
    join
    released = $realtime;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    $display("reset: checking %0d control signals from core cycle %0d to %0d after release", PROBES,
             SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b0;

    // Report every unknown signal, and when the others last were unknown
    for (int i = 0; i < PROBES; i++) begin
      if (unknown_samples[i] != 0) begin
        failed++;
        $display("UNKNOWN %s: %0d samples, first at core cycle %0d after release", probe_name[i],
                 unknown_samples[i], core_cycles(first_unknown[i]));
      end else if (last_unknown[i] > last_time) begin
        last_time = last_unknown[i];
        last_name = probe_name[i];
      end
    end
    if (last_name != "") begin
      $display("reset: the last of the known signals to settle was %s, at core cycle %0d after release",
               last_name, core_cycles(last_time));
    end else begin
      $display("reset: the known signals were known at every sample, during reset too");
    end
    for (int i = 0; i < 8; i++) begin
      if (rose[i] != 0.0) begin
        $display("reset: %s rose at core cycle %0d after release", probe_name[i], core_cycles(rose[i]));
      end else begin
        $display("reset: %s stayed low", probe_name[i]);
      end
    end

    if (failed != 0) begin
      $error("reset: %0d of %0d control signals unknown after reset", failed, PROBES);
    end else begin
      $display("reset passed: %0d control signals known from core cycle %0d to %0d after release", PROBES,
               SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    end
    $finish;
  end

endmodule
