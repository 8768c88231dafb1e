// Status merge

module status_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_ready,
  input  logic [3:0]       evt_valid,
  input  logic [3:0][13:0] evt_data,
  output logic [3:0]       evt_ready,
  input  logic             packer_ready,
  input  logic [1:0]       drop_valid,
  input  logic [1:0][6:0]  drop_row,
  output logic [1:0]       status_valid,
  output logic [1:0][7:0]  status_dest,
  output logic [1:0][15:0] status_code,
  output logic             table_ready
);

  logic             clear_active_q;
  logic [6:0]       clear_row_q;
  logic             table_ready_q;
  logic [3:0]       head_valid;
  logic [3:0][13:0] head_data;
  logic [1:0][3:0]  head_take;

  // Clear both banks after reset, one row per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_row_q <= 7'd0;
      table_ready_q <= 1'b0;
    end else begin
      if (clear_active_q) begin
        clear_row_q <= clear_row_q + 7'd1;
      end
      if (clear_row_q == 7'd127) begin
        clear_active_q <= 1'b0;
      end
      table_ready_q <= ~clear_active_q;
    end
  end

  assign table_ready = table_ready_q;

  // Register every pipe's events at the boundary
  for (genvar p = 0; p < 4; p++) begin : g_pipe
    event_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (table_ready_q),
      .in_valid   (evt_valid[p]),
      .in_data    (evt_data[p]),
      .in_ready   (evt_ready[p]),
      .head_valid (head_valid[p]),
      .head_data  (head_data[p]),
      .head_take  (head_take[0][p] | head_take[1][p])
    );
  end

  // Split the table by destination bit 7
  for (genvar b = 0; b < 2; b++) begin : g_bank
    status_bank #(
      .BANK (b[0])
    ) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .clear_active   (clear_active_q),
      .clear_row      (clear_row_q),
      .refresh_enable (table_ready_q & cfg_ready),
      .packer_ready   (packer_ready),
      .head_valid     (head_valid),
      .head_data      (head_data),
      .head_take      (head_take[b]),
      .drop_valid     (drop_valid[b]),
      .drop_row       (drop_row[b]),
      .status_valid   (status_valid[b]),
      .status_dest    (status_dest[b]),
      .status_code    (status_code[b])
    );
  end

endmodule
