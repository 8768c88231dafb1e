// Flow-status cell packer

module fs_packer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            cfg_ready,
  input  logic [7:0]      credit_start,
  input  logic            fs_credit,
  input  logic [1:0]      status_valid,
  input  logic [1:0][7:0] status_dest,
  input  logic [1:0][15:0] status_code,
  output logic [1:0]      drop_valid,
  output logic [1:0][6:0] drop_row,
  output logic            ready,
  output logic            fs_valid,
  output logic [255:0]    fs_data
);

  localparam int ENTRIES = 10;

  // Credits
  logic                        credit_return_q;
  logic                        loaded_q;
  logic [7:0]                  credit_q;
  logic                        credit_ok;

  // Open cell
  logic [ENTRIES-1:0]          used_q;
  logic [ENTRIES-1:0][23:0]    entry_q;
  logic [ENTRIES-1:0]          match_a;
  logic [ENTRIES-1:0]          match_b;
  logic [ENTRIES-1:0]          first_free;
  logic [ENTRIES-1:0]          second_free;
  logic [ENTRIES-1:0]          place_b;
  logic [ENTRIES-1:0]          write_a;
  logic [ENTRIES-1:0]          write_b;
  logic [ENTRIES-1:0]          used_next;
  logic                        arrive_a;
  logic                        arrive_b;
  logic                        hit_a;
  logic                        hit_b;
  logic                        full;
  logic                        overflow;
  logic                        send;
  logic                        append_a;
  logic                        append_b;
  logic                        room_b;
  logic [23:0]                 status_a;
  logic [23:0]                 status_b;

  // Cell output
  logic                        fs_valid_q;
  logic [243:0]                cell_q;
  logic [243:0]                cell_next;
  logic [3:0]                  count;
  logic                        cell_clk;

  // Register the returned credit at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= fs_credit;
    end
  end

  // Load the credits once the configuration is in, then count returns and cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
      credit_q <= 8'd0;
    end else if (!loaded_q) begin
      loaded_q <= cfg_ready;
      credit_q <= credit_start;
    end else if (credit_return_q && !send && credit_q != 8'hFF) begin
      credit_q <= credit_q + 8'd1;
    end else if (!credit_return_q && send) begin
      credit_q <= credit_q - 8'd1;
    end
  end

  assign credit_ok = loaded_q & (credit_q != 8'd0);

  // Compare both statuses with every open entry
  assign arrive_a = status_valid[0];
  assign arrive_b = status_valid[1];
  assign status_a = {status_dest[0], status_code[0]};
  assign status_b = {status_dest[1], status_code[1]};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match_a[i] = used_q[i] & (entry_q[i][23:16] == status_dest[0]);
      match_b[i] = used_q[i] & (entry_q[i][23:16] == status_dest[1]);
    end
  end

  assign hit_a = match_a != '0;
  assign hit_b = match_b != '0;

  // Find the first two free slots
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (i == 0) begin
        first_free[i] = ~used_q[i];
        second_free[i] = 1'b0;
      end else begin
        first_free[i] = ~used_q[i] & used_q[i-1];
        second_free[i] = first_free[i-1];
      end
    end
  end

  // Send when no status arrives, or before arrivals that would not fit
  assign full = used_q[ENTRIES-1];
  assign overflow = (full & (arrive_a | arrive_b)) | (used_q[ENTRIES-2] & arrive_a & arrive_b);
  assign send = credit_ok & used_q[0] & (~(arrive_a | arrive_b) | overflow);

  // Replace an entry of the same destination, else append while there is room
  assign append_a = arrive_a & ~hit_a & ~full;
  assign room_b = append_a ? ~used_q[ENTRIES-2] : ~full;
  assign append_b = arrive_b & ~hit_b & room_b;
  assign place_b = append_a ? second_free : first_free;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (send) begin
        write_a[i] = arrive_a & (i == 0);
        write_b[i] = arrive_b & (arrive_a ? (i == 1) : (i == 0));
      end else begin
        write_a[i] = arrive_a & (match_a[i] | (append_a & first_free[i]));
        write_b[i] = arrive_b & (match_b[i] | (append_b & place_b[i]));
      end
    end
  end

  always_comb begin
    used_next = used_q | (first_free & {ENTRIES{append_a}}) | (place_b & {ENTRIES{append_b}});
    if (send) begin
      used_next = '0;
      used_next[0] = arrive_a | arrive_b;
      used_next[1] = arrive_a & arrive_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  // Mark a status dirty when the cell is full and no credit is left
  assign drop_valid[0] = arrive_a & ~send & ~hit_a & full;
  assign drop_valid[1] = arrive_b & ~send & ~hit_b & ~room_b;
  assign drop_row[0] = status_dest[0][6:0];
  assign drop_row[1] = status_dest[1][6:0];

  // Let the merge refresh while a status will find room or a credit
  assign ready = credit_ok | ~used_q[ENTRIES-3];

  // Write the entries through their own clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_data_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_a[i] | write_b[i]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= write_a[i] ? status_a : status_b;
    end

    assign entry_q[i] = entry_data_q;
  end

  // Build the cell with zeros above the used entries
  always_comb begin
    count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + {3'd0, used_q[i]};
    end
    for (int i = 0; i < ENTRIES; i++) begin
      cell_next[24*i +: 24] = entry_q[i] & {24{used_q[i]}};
    end
    cell_next[243:240] = count;
  end

  clock_gate u_cell_gate (
    .clk       (clk),
    .enable    (send | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (!rst_n) begin
      cell_q <= '0;
    end else begin
      cell_q <= cell_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_valid_q <= 1'b0;
    end else begin
      fs_valid_q <= send;
    end
  end

  assign fs_valid = fs_valid_q & rst_n;
  assign fs_data = {12'd0, cell_q};

  // Checks
  send_needs_credit: assert property (@(posedge clk) disable iff (!rst_n) send |-> credit_q != 8'd0);
  credit_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) (loaded_q && credit_return_q && !send) |-> credit_q != 8'hFF);
  status_a_placed: assert property (@(posedge clk) disable iff (!rst_n) arrive_a |-> (write_a != '0) != drop_valid[0]);
  status_b_placed: assert property (@(posedge clk) disable iff (!rst_n) arrive_b |-> (write_b != '0) != drop_valid[1]);
  cell_in_order: assert property (@(posedge clk) disable iff (!rst_n) (used_q & ~{used_q[ENTRIES-2:0], 1'b1}) == '0);

endmodule
