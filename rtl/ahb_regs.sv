// AHB-Lite register file

module ahb_regs
  import voq_pkg::POOL_COUNT;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_raw_n,
  input  logic        test_mode,

  // Bus
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Configuration bridge
  output logic        write_valid,
  output logic [5:0]  write_index,
  input  logic [5:0]  select_index,
  output logic        select_free,
  output logic [31:0] select_data,
  output logic        level_request,
  output logic [4:0]  level_index,
  input  logic        level_done,
  input  logic [31:0] level_data,
  input  logic        bridge_busy,
  input  logic        core_ready,

  // Profile commit
  output logic        prof_wen,
  output logic [4:0]  prof_waddr,
  output logic [45:0] prof_wdata,
  input  logic [3:0]  prof_busy
);

  // Register numbers, pool limits first
  localparam logic [5:0] INDEX_WM1 = 6'd32;
  localparam logic [5:0] INDEX_WM2 = 6'd33;
  localparam logic [5:0] INDEX_WM3 = 6'd34;
  localparam logic [5:0] INDEX_FS_CREDITS = 6'd35;
  localparam logic [5:0] INDEX_PROF_LO = 6'd36;
  localparam logic [5:0] INDEX_PROF_HI = 6'd37;
  localparam logic [5:0] INDEX_ID = 6'd38;
  localparam logic [5:0] INDEX_STATUS = 6'd39;
  localparam logic [5:0] INDEX_PROF_COMMIT = 6'd40;
  localparam logic [31:0] BLOCK_ID = 32'h564F_5103;

  // Wait cycles after a commit before the pipes' busy flags are trusted
  localparam logic [1:0] COMMIT_SETTLE = 2'd3;

  // Address decode
  logic [9:0]  word;
  logic [5:0]  decode_index;
  logic        decode_mapped;
  logic        decode_writable;
  logic        decode_bridged;
  logic        decode_commit;
  logic        decode_level;
  logic        decode_legal;
  logic        unused_bus;

  // Address phase, captured without reset
  logic        address_valid_q;
  logic [5:0]  address_index_q;
  logic        address_write_q;
  logic        address_legal_q;
  logic        address_bridged_q;
  logic        address_commit_q;
  logic        address_level_q;

  // Data phase
  logic        first;
  logic        commit_refused;
  logic        error_now;
  logic        write_now;
  logic        read_select;
  logic        read_slot;
  logic        error_second_q;
  logic        read_done_q;
  logic [31:0] hrdata_q;
  logic [5:0]  mux_index;
  logic [31:0] mux_data;

  // Registers
  logic [23:0]                 wm1_q;
  logic [23:0]                 wm2_q;
  logic [23:0]                 wm3_q;
  logic [7:0]                  fs_credits_q;
  logic [31:0]                 prof_lo_q;
  logic [13:0]                 prof_hi_q;
  logic [POOL_COUNT-1:0][31:0] pool_limit_q;
  logic                        commit_busy_q;
  logic [1:0]                  commit_wait_q;
  logic [3:0]                  prof_busy_q;
  logic                        prof_wen_q;
  logic [4:0]                  prof_waddr_q;
  logic [45:0]                 prof_wdata_q;

  // Decode the offset in the 4 KB window
  // The bus decoder covers the upper address bits.
  assign word = ahb_haddr[11:2];
  assign unused_bus = ^{ahb_haddr[31:12], ahb_htrans[0]};

  always_comb begin
    decode_index = 6'd0;
    decode_mapped = 1'b1;
    decode_writable = 1'b1;
    decode_bridged = 1'b0;
    decode_commit = 1'b0;
    decode_level = 1'b0;
    case (word)
      10'h000: begin
        decode_index = INDEX_ID;
        decode_writable = 1'b0;
      end
      10'h001: begin
        decode_index = INDEX_STATUS;
        decode_writable = 1'b0;
      end
      10'h004: begin
        decode_index = INDEX_WM1;
        decode_bridged = 1'b1;
      end
      10'h005: begin
        decode_index = INDEX_WM2;
        decode_bridged = 1'b1;
      end
      10'h006: begin
        decode_index = INDEX_WM3;
        decode_bridged = 1'b1;
      end
      10'h007: begin
        decode_index = INDEX_FS_CREDITS;
        decode_bridged = 1'b1;
      end
      10'h008: begin
        decode_index = INDEX_PROF_LO;
      end
      10'h009: begin
        decode_index = INDEX_PROF_HI;
      end
      10'h00A: begin
        decode_index = INDEX_PROF_COMMIT;
        decode_commit = 1'b1;
      end
      default: begin
        decode_index = {1'b0, word[4:0]};
        if (word[9:5] == 5'b00010 && 32'(word[4:0]) < POOL_COUNT) begin
          decode_bridged = 1'b1;
        end else if (word[9:5] == 5'b00100 && 32'(word[4:0]) < POOL_COUNT) begin
          decode_level = 1'b1;
          decode_writable = 1'b0;
        end else begin
          decode_mapped = 1'b0;
        end
      end
    endcase
  end

  assign decode_legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & decode_mapped & (~ahb_hwrite | decode_writable);

  // Capture the address phase
  // Only the valid flag is cleared by the raw reset, so a transfer in the first cycle after reset is kept.
  always_ff @(posedge clk or negedge rst_raw_n) begin
    if (!rst_raw_n) begin
      address_valid_q <= 1'b0;
    end else if (ahb_hready) begin
      address_valid_q <= ahb_hsel & ahb_htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      address_index_q <= decode_index;
      address_write_q <= ahb_hwrite;
      address_legal_q <= decode_legal;
      address_bridged_q <= decode_bridged;
      address_commit_q <= decode_commit;
      address_level_q <= decode_level;
    end
  end

  // Run the data phase once the register logic is out of reset
  assign first = address_valid_q & rst_n & ~error_second_q & ~read_done_q;
  assign commit_refused = address_commit_q & commit_busy_q;
  assign error_now = first & (~address_legal_q | commit_refused);
  assign write_now = first & address_legal_q & address_write_q & ~commit_refused & ~(address_bridged_q & bridge_busy);
  assign read_select = first & address_legal_q & ~address_write_q & ~address_level_q;
  assign level_request = first & address_legal_q & ~address_write_q & address_level_q;
  assign level_index = address_index_q[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_second_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      error_second_q <= error_now;
      read_done_q <= read_select | (level_request & level_done);
    end
  end

  assign ahb_hreadyout = ~address_valid_q | ((error_second_q | read_done_q | write_now) & rst_n);
  assign ahb_hresp = error_now | error_second_q;

  // Share the read multiplexer with the bridge outside a read's data phase
  assign read_slot = first & ~address_write_q & ~address_level_q;
  assign mux_index = read_slot ? address_index_q : select_index;
  assign select_free = ~read_slot;

  always_comb begin
    mux_data = 32'd0;
    if (!mux_index[5]) begin
      for (int i = 0; i < POOL_COUNT; i++) begin
        if (mux_index[4:0] == 5'(i)) begin
          mux_data = pool_limit_q[i];
        end
      end
    end else begin
      case (mux_index)
        INDEX_WM1: mux_data = {8'd0, wm1_q};
        INDEX_WM2: mux_data = {8'd0, wm2_q};
        INDEX_WM3: mux_data = {8'd0, wm3_q};
        INDEX_FS_CREDITS: mux_data = {24'd0, fs_credits_q};
        INDEX_PROF_LO: mux_data = prof_lo_q;
        INDEX_PROF_HI: mux_data = {18'd0, prof_hi_q};
        INDEX_ID: mux_data = BLOCK_ID;
        INDEX_STATUS: mux_data = {30'd0, commit_busy_q, core_ready};
        default: mux_data = 32'd0;
      endcase
    end
  end

  assign select_data = mux_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata_q <= 32'd0;
    end else if (read_select) begin
      hrdata_q <= mux_data;
    end else if (level_request && level_done) begin
      hrdata_q <= level_data;
    end
  end

  assign ahb_hrdata = hrdata_q;

  // Write the registers at the end of the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm1_q <= 24'h00_0800;
      wm2_q <= 24'h00_4000;
      wm3_q <= 24'h04_0000;
      fs_credits_q <= 8'd8;
    end else if (write_now) begin
      case (address_index_q)
        INDEX_WM1: wm1_q <= ahb_hwdata[23:0];
        INDEX_WM2: wm2_q <= ahb_hwdata[23:0];
        INDEX_WM3: wm3_q <= ahb_hwdata[23:0];
        INDEX_FS_CREDITS: fs_credits_q <= ahb_hwdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // Keep the profile staging registers through a fabric reset
  always_ff @(posedge clk) begin
    if (write_now && address_index_q == INDEX_PROF_LO) begin
      prof_lo_q <= ahb_hwdata;
    end
    if (write_now && address_index_q == INDEX_PROF_HI) begin
      prof_hi_q <= ahb_hwdata[13:0];
    end
  end

  for (genvar i = 0; i < POOL_COUNT; i++) begin : g_limit
    logic        limit_clk;
    logic        limit_write;
    logic [31:0] limit_q;

    assign limit_write = write_now & (address_index_q == 6'(i));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (limit_write | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        limit_q <= 32'hFFFF_FFFF;
      end else begin
        limit_q <= ahb_hwdata;
      end
    end

    assign pool_limit_q[i] = limit_q;
  end

  // Tell the bridge which register to send
  assign write_valid = write_now & address_bridged_q;
  assign write_index = address_index_q;

  // Commit the staged profile to every pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_wen_q <= 1'b0;
      prof_busy_q <= 4'd0;
      commit_busy_q <= 1'b0;
      commit_wait_q <= 2'd0;
    end else begin
      prof_wen_q <= write_now & address_commit_q;
      prof_busy_q <= prof_busy;
      if (write_now && address_commit_q) begin
        commit_busy_q <= 1'b1;
        commit_wait_q <= 2'd0;
      end else if (commit_busy_q) begin
        if (commit_wait_q != COMMIT_SETTLE) begin
          commit_wait_q <= commit_wait_q + 2'd1;
        end else if (prof_busy_q == 4'd0) begin
          commit_busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now && address_commit_q) begin
      prof_waddr_q <= ahb_hwdata[4:0];
      prof_wdata_q <= {prof_hi_q, prof_lo_q};
    end
  end

  assign prof_wen = prof_wen_q & rst_n;
  assign prof_waddr = prof_waddr_q;
  assign prof_wdata = prof_wdata_q;

  // Checks
  error_two_cycles: assert property (@(posedge clk) disable iff (!rst_n) error_now |=> error_second_q && ahb_hresp && ahb_hreadyout);

endmodule
