// VOQ state pipeline

module voq_state
  import voq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        clear_done,
  input  operation_t  issue_operation,
  output operation_t  operation_e3,
  output operation_t  operation_e4,
  output operation_t  operation_e5,
  output logic [12:0] average_e3,
  output logic [12:0] average_next_e5,
  output logic [23:0] depth_e4,
  input  logic        apply_e5,
  input  logic        dram_set_e5,
  input  logic [12:0] average_e5,
  input  logic [1:0]  level_e5,
  output entry_t      entry_e5,
  output logic [23:0] depth_after_e5,
  output logic        dram_before_e5,
  output logic        dram_after_e5,
  output logic        empty_before_e5,
  output logic        empty_after_e5,
  output logic        underflow_e5
);

  operation_t  operation_e2;
  operation_t  operation_e6;
  entry_t      entry_e4;
  entry_t      entry_e6;
  entry_t      entry_e7;

  logic        clearing;
  logic [6:0]  clear_row;

  logic [63:0] read_data [8];
  logic [7:0]  read_enable;
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic        forward3_e3;
  logic        forward4_e3;
  entry_t      read_entry_e3;
  entry_t      entry_e3;
  entry_t      entry_e4_memory;
  logic        forward1_e4;
  logic        forward2_e4;
  logic        dram_e4;
  logic [25:0] applied_far_e4;
  logic [25:0] applied_then_e4;
  logic [25:0] applied_else_e4;
  logic [25:0] applied_e4;

  entry_t      entry_e5_held;
  logic        forward1_e5;
  logic [23:0] depth_before_e5;
  logic [23:0] candidate_e5;
  entry_t      entry_new_e5;

  // Apply a length, with the dequeue flags
  function automatic logic [25:0] apply_length(logic [23:0] depth, logic [13:0] length, logic dequeue);
    logic [24:0] difference;
    logic [23:0] result;
    difference = {1'b0, depth} - 25'(length);
    if (!dequeue) begin
      result = depth + 24'(length);
    end else if (difference[24]) begin
      result = 24'd0;
    end else begin
      result = difference[23:0];
    end
    return {difference[24], difference[24] | (difference == 25'd0), result};
  endfunction

  // Clear every entry after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  assign clear_done = !clearing;

  // Advance the operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_e2 <= '0;
      operation_e3 <= '0;
      operation_e4 <= '0;
      operation_e5 <= '0;
      operation_e6 <= '0;
    end else begin
      operation_e2 <= issue_operation;
      operation_e3 <= operation_e2;
      operation_e4 <= operation_e3;
      operation_e5 <= operation_e4;
      operation_e6 <= operation_e5;
    end
  end

  // Keep the written entry one more cycle
  always_ff @(posedge clk) begin
    entry_e7 <= entry_e6;
  end

  // Select the bank by the upper VOQ bits
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_enable[b] = operation_valid(operation_e2) & (operation_e2.voq[9:7] == 3'(b));
      write_enable[b] = clearing | (operation_valid(operation_e6) & (operation_e6.voq[9:7] == 3'(b)));
    end
  end

  assign write_address = clearing ? clear_row : operation_e6.voq[6:0];
  assign write_data = clearing ? 64'd0 : entry_e6;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sram_128x64_1r1w u_memory (
      .clk           (clk),
      .read_enable   (read_enable[b]),
      .read_address  (operation_e2.voq[6:0]),
      .read_data     (read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // Match the reader against the operations three and four ahead
  always_ff @(posedge clk) begin
    forward3_e3 <= operation_valid(operation_e5) & (operation_e5.voq == operation_e2.voq);
    forward4_e3 <= operation_valid(operation_e6) & (operation_e6.voq == operation_e2.voq);
  end

  // Replace the read entry with newer ones
  assign read_entry_e3 = read_data[operation_e3.voq[9:7]];

  always_comb begin
    if (forward3_e3) begin
      entry_e3 = entry_e6;
    end else if (forward4_e3) begin
      entry_e3 = entry_e7;
    end else begin
      entry_e3 = read_entry_e3;
    end
  end

  assign average_e3 = entry_e3.average;

  always_ff @(posedge clk) begin
    entry_e4_memory <= entry_e3;
  end

  // Match against the operations one and two ahead
  always_ff @(posedge clk) begin
    forward1_e4 <= operation_valid(operation_e4) & (operation_e4.voq == operation_e3.voq);
    forward2_e4 <= operation_valid(operation_e5) & (operation_e5.voq == operation_e3.voq);
  end

  assign entry_e4 = forward2_e4 ? entry_e6 : entry_e4_memory;

  // Recompute the depth left by the operation one ahead
  assign depth_e4 = forward1_e4 ? depth_after_e5 : entry_e4.depth;
  assign dram_e4 = forward1_e4 ? dram_after_e5 : entry_e4.dram;

  // Apply the length to each source of the depth
  // The three sources are summed ahead of the selection, so the loop through
  // the admit bit of the operation one ahead ends in two multiplexers.
  assign applied_far_e4 = apply_length(entry_e4.depth, operation_e4.length, operation_e4.dequeue);
  assign applied_then_e4 = apply_length(candidate_e5, operation_e4.length, operation_e4.dequeue);
  assign applied_else_e4 = apply_length(depth_before_e5, operation_e4.length, operation_e4.dequeue);

  always_comb begin
    if (!forward1_e4) begin
      applied_e4 = applied_far_e4;
    end else if (apply_e5) begin
      applied_e4 = applied_then_e4;
    end else begin
      applied_e4 = applied_else_e4;
    end
  end

  always_ff @(posedge clk) begin
    entry_e5_held <= entry_e4;
    forward1_e5 <= forward1_e4;
    depth_before_e5 <= depth_e4;
    candidate_e5 <= applied_e4[23:0];
    dram_before_e5 <= dram_e4;
    empty_before_e5 <= (depth_e4 == 24'd0);
    underflow_e5 <= applied_e4[25];
    empty_after_e5 <= applied_e4[24];
  end

  // Take the other fields of the operation one ahead
  assign entry_e5 = forward1_e5 ? entry_e6 : entry_e5_held;

  // Update the depth and DRAM flag
  assign depth_after_e5 = apply_e5 ? candidate_e5 : depth_before_e5;

  always_comb begin
    if (operation_e5.enqueue) begin
      dram_after_e5 = dram_before_e5 | dram_set_e5;
    end else if (operation_e5.dequeue) begin
      dram_after_e5 = dram_before_e5 & !empty_after_e5;
    end else begin
      dram_after_e5 = dram_before_e5;
    end
  end

  // Build the new entry
  always_comb begin
    entry_new_e5 = entry_e5;
    entry_new_e5.depth = depth_after_e5;
    entry_new_e5.dram = dram_after_e5;
    entry_new_e5.level = level_e5;
    if (operation_e5.enqueue) begin
      entry_new_e5.average = average_e5;
      if (apply_e5) begin
        entry_new_e5.tail = operation_e5.segment;
        if (empty_before_e5) begin
          entry_new_e5.head = operation_e5.segment;
        end
      end
    end
    if (operation_e5.dequeue && !empty_after_e5) begin
      entry_new_e5.head = operation_e5.segment;
    end
  end

  assign average_next_e5 = entry_new_e5.average;

  always_ff @(posedge clk) begin
    entry_e6 <= entry_new_e5;
  end

endmodule
