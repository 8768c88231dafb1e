// VOQ engine top level

module voq_engine
  import voq_pkg::POOL_COUNT;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Descriptors and admission results
  input  logic        p0_enq_valid,
  input  logic [63:0] p0_enq_data,
  output logic        p0_enq_ready,
  input  logic        p0_deq_valid,
  input  logic [63:0] p0_deq_data,
  output logic        p0_deq_ready,
  output logic        p0_adm_valid,
  output logic [31:0] p0_adm_data,
  input  logic        p0_adm_ready,

  input  logic        p1_enq_valid,
  input  logic [63:0] p1_enq_data,
  output logic        p1_enq_ready,
  input  logic        p1_deq_valid,
  input  logic [63:0] p1_deq_data,
  output logic        p1_deq_ready,
  output logic        p1_adm_valid,
  output logic [31:0] p1_adm_data,
  input  logic        p1_adm_ready,

  input  logic        p2_enq_valid,
  input  logic [63:0] p2_enq_data,
  output logic        p2_enq_ready,
  input  logic        p2_deq_valid,
  input  logic [63:0] p2_deq_data,
  output logic        p2_deq_ready,
  output logic        p2_adm_valid,
  output logic [31:0] p2_adm_data,
  input  logic        p2_adm_ready,

  input  logic        p3_enq_valid,
  input  logic [63:0] p3_enq_data,
  output logic        p3_enq_ready,
  input  logic        p3_deq_valid,
  input  logic [63:0] p3_deq_data,
  output logic        p3_deq_ready,
  output logic        p3_adm_valid,
  output logic [31:0] p3_adm_data,
  input  logic        p3_adm_ready,

  // Flow-status cells
  output logic         fs_valid,
  output logic [255:0] fs_data,
  input  logic         fs_credit,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic                        core_rst_sync_n;
  logic                        fabric_rst_sync_n;

  // Spine ports of the pipes
  logic [3:0]                  evt_valid;
  logic [3:0][13:0]            evt_data;
  logic [3:0]                  evt_ready;
  logic [3:0]                  pool_valid;
  logic [3:0][4:0]             pool_id;
  logic [3:0][14:0]            pool_delta;
  logic [POOL_COUNT-1:0]       pool_full;
  logic                        cfg_wen;
  logic [1:0]                  cfg_waddr;
  logic [23:0]                 cfg_wdata;
  logic                        cfg_ready;
  logic                        prof_wen;
  logic [4:0]                  prof_waddr;
  logic [45:0]                 prof_wdata;
  logic [3:0]                  prof_busy;

  // Spine
  logic                        table_ready;
  logic                        packer_ready;
  logic [1:0]                  status_valid;
  logic [1:0][7:0]             status_dest;
  logic [1:0][15:0]            status_code;
  logic [1:0]                  drop_valid;
  logic [1:0][6:0]             drop_row;
  logic [7:0]                  fs_credits;
  logic [POOL_COUNT-1:0][31:0] pool_limit;
  logic                        snapshot_load;
  logic [4:0]                  snapshot_index;
  logic [31:0]                 snapshot_data;
  logic                        write_valid;
  logic [5:0]                  write_index;
  logic [5:0]                  select_index;
  logic                        select_free;
  logic [31:0]                 select_data;
  logic                        level_request;
  logic [4:0]                  level_index;
  logic                        level_done;
  logic [31:0]                 level_data;
  logic                        bridge_busy;
  logic                        core_ready;
  logic                        unused_scan;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_sync_n)
  );

  // Pipes
  voq_pipe u_pipe0 (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .enq_valid    (p0_enq_valid),
    .enq_data     (p0_enq_data),
    .enq_ready    (p0_enq_ready),
    .deq_valid    (p0_deq_valid),
    .deq_data     (p0_deq_data),
    .deq_ready    (p0_deq_ready),
    .adm_valid    (p0_adm_valid),
    .adm_data     (p0_adm_data),
    .adm_ready    (p0_adm_ready),
    .evt_valid    (evt_valid[0]),
    .evt_data     (evt_data[0]),
    .evt_ready    (evt_ready[0]),
    .pool_valid   (pool_valid[0]),
    .pool_id      (pool_id[0]),
    .pool_delta   (pool_delta[0]),
    .pool_full    (pool_full),
    .cfg_wen      (cfg_wen),
    .cfg_waddr    (cfg_waddr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .prof_wen     (prof_wen),
    .prof_waddr   (prof_waddr),
    .prof_wdata   (prof_wdata),
    .prof_busy    (prof_busy[0])
  );

  voq_pipe u_pipe1 (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .enq_valid    (p1_enq_valid),
    .enq_data     (p1_enq_data),
    .enq_ready    (p1_enq_ready),
    .deq_valid    (p1_deq_valid),
    .deq_data     (p1_deq_data),
    .deq_ready    (p1_deq_ready),
    .adm_valid    (p1_adm_valid),
    .adm_data     (p1_adm_data),
    .adm_ready    (p1_adm_ready),
    .evt_valid    (evt_valid[1]),
    .evt_data     (evt_data[1]),
    .evt_ready    (evt_ready[1]),
    .pool_valid   (pool_valid[1]),
    .pool_id      (pool_id[1]),
    .pool_delta   (pool_delta[1]),
    .pool_full    (pool_full),
    .cfg_wen      (cfg_wen),
    .cfg_waddr    (cfg_waddr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .prof_wen     (prof_wen),
    .prof_waddr   (prof_waddr),
    .prof_wdata   (prof_wdata),
    .prof_busy    (prof_busy[1])
  );

  voq_pipe u_pipe2 (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .enq_valid    (p2_enq_valid),
    .enq_data     (p2_enq_data),
    .enq_ready    (p2_enq_ready),
    .deq_valid    (p2_deq_valid),
    .deq_data     (p2_deq_data),
    .deq_ready    (p2_deq_ready),
    .adm_valid    (p2_adm_valid),
    .adm_data     (p2_adm_data),
    .adm_ready    (p2_adm_ready),
    .evt_valid    (evt_valid[2]),
    .evt_data     (evt_data[2]),
    .evt_ready    (evt_ready[2]),
    .pool_valid   (pool_valid[2]),
    .pool_id      (pool_id[2]),
    .pool_delta   (pool_delta[2]),
    .pool_full    (pool_full),
    .cfg_wen      (cfg_wen),
    .cfg_waddr    (cfg_waddr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .prof_wen     (prof_wen),
    .prof_waddr   (prof_waddr),
    .prof_wdata   (prof_wdata),
    .prof_busy    (prof_busy[2])
  );

  voq_pipe u_pipe3 (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .enq_valid    (p3_enq_valid),
    .enq_data     (p3_enq_data),
    .enq_ready    (p3_enq_ready),
    .deq_valid    (p3_deq_valid),
    .deq_data     (p3_deq_data),
    .deq_ready    (p3_deq_ready),
    .adm_valid    (p3_adm_valid),
    .adm_data     (p3_adm_data),
    .adm_ready    (p3_adm_ready),
    .evt_valid    (evt_valid[3]),
    .evt_data     (evt_data[3]),
    .evt_ready    (evt_ready[3]),
    .pool_valid   (pool_valid[3]),
    .pool_id      (pool_id[3]),
    .pool_delta   (pool_delta[3]),
    .pool_full    (pool_full),
    .cfg_wen      (cfg_wen),
    .cfg_waddr    (cfg_waddr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ready    (cfg_ready),
    .prof_wen     (prof_wen),
    .prof_waddr   (prof_waddr),
    .prof_wdata   (prof_wdata),
    .prof_busy    (prof_busy[3])
  );

  // Leave the top's own chains open until stitching
  assign scan_out[19:16] = 4'd0;
  assign unused_scan = ^scan_in[19:16];

  // Event merge and status table
  status_merge u_status_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .cfg_ready    (cfg_ready),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready),
    .packer_ready (packer_ready),
    .drop_valid   (drop_valid),
    .drop_row     (drop_row),
    .status_valid (status_valid),
    .status_dest  (status_dest),
    .status_code  (status_code),
    .table_ready  (table_ready)
  );

  // Flow-status cells
  fs_packer u_fs_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_mode    (test_mode),
    .cfg_ready    (cfg_ready),
    .credit_start (fs_credits),
    .fs_credit    (fs_credit),
    .status_valid (status_valid),
    .status_dest  (status_dest),
    .status_code  (status_code),
    .drop_valid   (drop_valid),
    .drop_row     (drop_row),
    .ready        (packer_ready),
    .fs_valid     (fs_valid),
    .fs_data      (fs_data)
  );

  // DRAM pools
  pool_counters u_pool_counters (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .pool_valid     (pool_valid),
    .pool_id        (pool_id),
    .pool_delta     (pool_delta),
    .pool_limit     (pool_limit),
    .snapshot_load  (snapshot_load),
    .snapshot_index (snapshot_index),
    .snapshot_data  (snapshot_data),
    .pool_full      (pool_full)
  );

  // Registers
  ahb_regs u_ahb_regs (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_sync_n),
    .rst_raw_n     (fabric_rst_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .select_index  (select_index),
    .select_free   (select_free),
    .select_data   (select_data),
    .level_request (level_request),
    .level_index   (level_index),
    .level_done    (level_done),
    .level_data    (level_data),
    .bridge_busy   (bridge_busy),
    .core_ready    (core_ready),
    .prof_wen      (prof_wen),
    .prof_waddr    (prof_waddr),
    .prof_wdata    (prof_wdata),
    .prof_busy     (prof_busy)
  );

  // Configuration crossing
  cfg_bridge u_cfg_bridge (
    .test_mode        (test_mode),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_sync_n),
    .fabric_rst_raw_n (fabric_rst_n),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .select_index     (select_index),
    .select_free      (select_free),
    .select_data      (select_data),
    .level_request    (level_request),
    .level_index      (level_index),
    .level_done       (level_done),
    .level_data       (level_data),
    .busy             (bridge_busy),
    .core_ready       (core_ready),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_raw_n   (core_rst_n),
    .table_ready      (table_ready),
    .pipe_enq_ready   ({p3_enq_ready, p2_enq_ready, p1_enq_ready, p0_enq_ready}),
    .pipe_deq_ready   ({p3_deq_ready, p2_deq_ready, p1_deq_ready, p0_deq_ready}),
    .cfg_wen          (cfg_wen),
    .cfg_waddr        (cfg_waddr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ready        (cfg_ready),
    .fs_credits       (fs_credits),
    .pool_limit       (pool_limit),
    .snapshot_load    (snapshot_load),
    .snapshot_index   (snapshot_index),
    .snapshot_data    (snapshot_data)
  );

endmodule
