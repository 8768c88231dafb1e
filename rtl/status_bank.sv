// Status table bank

module status_bank #(
  parameter logic BANK = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear_active,
  input  logic [6:0]       clear_row,
  input  logic             refresh_enable,
  input  logic             packer_ready,
  input  logic [3:0]       head_valid,
  input  logic [3:0][13:0] head_data,
  output logic [3:0]       head_take,
  input  logic             drop_valid,
  input  logic [6:0]       drop_row,
  output logic             status_valid,
  output logic [7:0]       status_dest,
  output logic [15:0]      status_code
);

  // Event layout is VOQ id in 13:4 (destination 13:6, class 5:4) and code in 3:0
  logic [3:0]            candidate;
  logic [3:0][6:0]       head_row;
  logic [3:0][1:0]       head_class;
  logic [3:0][3:0]       head_code;
  logic [3:0][3:0]       same_row;
  logic [3:0]            priority_mask_q;
  logic [3:0]            masked;
  logic [3:0]            request;
  logic [3:0]            grant;
  logic [3:0]            joined;
  logic [6:0]            leader_row;
  logic                  issue_event;
  logic                  issue_refresh;
  logic                  issue;
  logic [6:0]            read_row;
  logic [63:0]           read_data;
  logic [15:0]           nibble_enable;

  // Read stage
  logic                  s1_valid_q;
  logic                  s1_refresh_q;
  logic [6:0]            s1_row_q;
  logic [15:0]           s1_enable_q;
  logic [3:0][3:0]       s1_code_q;
  logic                  s1_forward_one_q;
  logic                  s1_forward_two_q;
  logic [63:0]           old_row;
  logic [63:0]           new_row;

  // Update stage, which also drives the write port
  logic                  update_valid_q;
  logic                  update_refresh_q;
  logic                  update_write_q;
  logic [6:0]            update_row_q;
  logic [63:0]           update_data_q;
  logic [15:0]           update_old_merged_q;
  logic [63:0]           previous_data_q;
  logic [15:0]           new_merged;

  // Merge output
  logic                  status_valid_q;
  logic [6:0]            status_row_q;
  logic [15:0]           status_code_q;

  // Dirty destinations
  logic [127:0]          dirty_q;
  logic [127:0]          dirty_set;
  logic [127:0]          dirty_clear;
  logic [2:0]            window_q;
  logic [2:0]            window_next;
  logic [15:0]           window_bits;
  logic [15:0]           window_exclude;
  logic                  window_any;
  logic [3:0]            window_first;
  logic [15:0]           ahead_bits;
  logic                  ahead_any;
  logic [3:0]            ahead_first;
  logic                  refresh_valid_q;
  logic [6:0]            refresh_row_q;
  logic                  refresh_update;

  // Merge a row per class, with OR of non-empty and DRAM and the highest level
  function automatic logic [15:0] merge_row(input logic [63:0] row);
    logic [15:0] merged;
    logic        nonempty;
    logic        dram;
    logic        level_high;
    logic        level_low_top;
    logic        level_low_any;
    for (int c = 0; c < 4; c++) begin
      nonempty = 1'b0;
      dram = 1'b0;
      level_high = 1'b0;
      level_low_top = 1'b0;
      level_low_any = 1'b0;
      for (int p = 0; p < 4; p++) begin
        nonempty = nonempty | row[16*p+4*c+3];
        dram = dram | row[16*p+4*c+2];
        level_high = level_high | row[16*p+4*c+1];
        level_low_top = level_low_top | (row[16*p+4*c+1] & row[16*p+4*c]);
        level_low_any = level_low_any | row[16*p+4*c];
      end
      merged[4*c+3] = nonempty;
      merged[4*c+2] = dram;
      merged[4*c+1] = level_high;
      merged[4*c] = level_high ? level_low_top : level_low_any;
    end
    return merged;
  endfunction

  // Split the head events
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      head_row[p] = head_data[p][12:6];
      head_class[p] = head_data[p][5:4];
      head_code[p] = head_data[p][3:0];
      candidate[p] = head_valid[p] & (head_data[p][13] == BANK);
    end
  end

  // Compare the head rows pairwise
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        same_row[p][q] = head_row[p] == head_row[q];
      end
    end
  end

  // Grant the first candidate at or after the round-robin pointer
  assign masked = candidate & priority_mask_q;
  assign request = (masked != 4'b0000) ? masked : candidate;
  assign grant[0] = request[0];
  assign grant[1] = request[1] & ~request[0];
  assign grant[2] = request[2] & ~request[1] & ~request[0];
  assign grant[3] = request[3] & ~request[2] & ~request[1] & ~request[0];
  assign issue_event = candidate != 4'b0000;

  // Join every other head event for the granted row
  always_comb begin
    leader_row = 7'd0;
    for (int p = 0; p < 4; p++) begin
      leader_row = leader_row | (head_row[p] & {7{grant[p]}});
    end
    for (int q = 0; q < 4; q++) begin
      joined[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        joined[q] = joined[q] | (grant[p] & same_row[p][q]);
      end
      joined[q] = joined[q] & candidate[q];
    end
  end

  assign head_take = joined;

  // Set the joined nibbles, pipe p and class c at bits 16p+4c+3 to 16p+4c
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        nibble_enable[4*p+c] = joined[p] & (head_class[p] == c[1:0]);
      end
    end
  end

  // Move the pointer past the granted pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= 4'b1111;
    end else if (issue_event) begin
      priority_mask_q <= ~(grant | (grant - 4'd1));
    end
  end

  // Refresh a dirty destination in a slot with no event
  assign issue_refresh = ~issue_event & refresh_enable & packer_ready & refresh_valid_q;
  assign issue = issue_event | issue_refresh;
  assign read_row = issue_event ? leader_row : refresh_row_q;

  sram_128x64_1r1w u_table (
    .clk           (clk),
    .read_enable   (issue),
    .read_address  (read_row),
    .read_data     (read_data),
    .write_enable  (clear_active | (update_valid_q & update_write_q)),
    .write_address (clear_active ? clear_row : update_row_q),
    .write_data    (update_data_q & {64{~clear_active}})
  );

  // Register the group
  // Its row is compared with the two groups ahead, whose writes the memory read cannot see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_refresh_q <= issue_refresh;
    s1_row_q <= read_row;
    s1_enable_q <= nibble_enable;
    s1_code_q <= head_code;
    s1_forward_one_q <= s1_valid_q & (s1_row_q == read_row);
    s1_forward_two_q <= update_valid_q & (update_row_q == read_row);
  end

  // Forward the newer row, then apply the events
  assign old_row = s1_forward_one_q ? update_data_q : (s1_forward_two_q ? previous_data_q : read_data);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        new_row[16*p+4*c +: 4] = s1_enable_q[4*p+c] ? s1_code_q[p] : old_row[16*p+4*c +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_refresh_q <= s1_refresh_q;
    update_write_q <= s1_enable_q != 16'd0;
    update_row_q <= s1_row_q;
    update_data_q <= new_row;
    update_old_merged_q <= merge_row(old_row);
    previous_data_q <= update_data_q;
  end

  // Send the merged status when it changed, or always for a refresh
  assign new_merged = merge_row(update_data_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid_q <= 1'b0;
    end else begin
      status_valid_q <= update_valid_q & (update_refresh_q | (new_merged != update_old_merged_q));
    end
  end

  always_ff @(posedge clk) begin
    status_row_q <= update_row_q;
    status_code_q <= new_merged;
  end

  assign status_valid = status_valid_q;
  assign status_dest = {BANK, status_row_q};
  assign status_code = status_code_q;

  // Mark and clear dirty destinations
  // A new mark wins over a refresh of the same row.
  always_comb begin
    dirty_set = 128'd0;
    dirty_clear = 128'd0;
    dirty_set[drop_row] = drop_valid;
    dirty_clear[refresh_row_q] = issue_refresh;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= {128{1'b1}};
    end else begin
      dirty_q <= (dirty_q & ~dirty_clear) | dirty_set;
    end
  end

  // Scan the window of the candidate and the one after it, so that a window change costs no slot
  assign window_next = window_q + 3'd1;

  always_comb begin
    window_exclude = 16'd0;
    window_exclude[refresh_row_q[3:0]] = refresh_valid_q;
    window_bits = dirty_q[16*window_q +: 16] & ~window_exclude;
    ahead_bits = dirty_q[16*window_next +: 16];
    window_any = window_bits != 16'd0;
    ahead_any = ahead_bits != 16'd0;
    window_first = 4'd0;
    ahead_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (window_bits[i]) begin
        window_first = i[3:0];
      end
      if (ahead_bits[i]) begin
        ahead_first = i[3:0];
      end
    end
  end

  assign refresh_update = ~refresh_valid_q | issue_refresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid_q <= 1'b0;
      window_q <= 3'd0;
    end else if (refresh_update) begin
      refresh_valid_q <= window_any | ahead_any;
      if (!window_any && ahead_any) begin
        window_q <= window_next;
      end else if (!window_any) begin
        window_q <= window_q + 3'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refresh_update) begin
      refresh_row_q <= window_any ? {window_q, window_first} : {window_next, ahead_first};
    end
  end

  // Checks
  take_only_valid: assert property (@(posedge clk) disable iff (!rst_n) (head_take & ~head_valid) == 4'b0000);
  no_event_in_clear: assert property (@(posedge clk) disable iff (!rst_n) clear_active |-> !issue);

endmodule
