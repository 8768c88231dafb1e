// Average and WRED

module voq_wred
  import voq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        profile_read_enable,
  input  logic [4:0]  profile_read_row,
  input  logic        fabric_clk,
  input  logic        profile_write_enable,
  input  logic [4:0]  profile_write_row,
  input  logic [45:0] profile_write_data,
  input  logic        bypass_active,
  input  logic [4:0]  bypass_row,
  input  logic [45:0] bypass_data,
  input  logic [30:0] issue_random,
  // verilator lint_off UNUSEDSIGNAL
  input  operation_t  operation_e3,
  input  operation_t  operation_e4,
  input  operation_t  operation_e5,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12:0] average_e3,
  input  logic [12:0] sample_e4,
  input  logic [12:0] average_next_e5,
  output profile_t    profile_e3,
  output profile_t    profile_e4,
  output profile_t    profile_e5,
  output logic        wred_hit_e5,
  output logic [12:0] average_e5
);

  logic [45:0] read_data;
  logic [4:0]  row_e2;
  logic [30:0] random_e2;
  logic [30:0] random_e3;

  logic [15:0] slope_floor_e3;
  logic [14:0] random_step_e3;
  logic        previous_descriptor_e3;
  logic        previous_match_e3;
  logic        select_last_e3;
  logic        forward2_e3;
  logic [12:0] last_next_average;

  logic [15:0] slope_floor_e4;
  logic [15:0] random_e4;
  logic [14:0] random_step_e4;
  logic        forward2_e4;
  logic [12:0] average_memory_e4;
  logic [12:0] wred_average_e4;
  logic [12:0] average_held_e4;
  logic [14:0] weight_mask_e4;

  logic        forward1_e5;
  logic [12:0] average_held_e5;
  logic [12:0] held_base_e5;
  logic [12:0] held_low_e5;
  logic [15:0] sample_sum_e5;
  logic [12:0] sample_high_e5;
  logic [14:0] sample_low_e5;
  logic [14:0] weight_mask_e5;
  logic [12:0] newer_base_e5;
  logic [12:0] average_newer_e5;
  logic [12:0] average_held_next_e5;
  logic [12:0] average_before_e5;
  logic [12:0] average_e6;

  logic        last_valid;
  logic        last_enqueue;
  logic [9:0]  last_voq;
  logic [12:0] last_average;

  // Test slope * (W - M) > R
  // It is done as slope * W - 32 * slope * wred_min - R - 1 >= 0 in one sum,
  // so the product and the threshold share a single carry chain.
  function automatic logic wred_test(logic [12:0] average, logic [7:0] slope, logic [7:0] wred_min, logic [15:0] slope_floor, logic [15:0] random);
    logic [20:0] product;
    // verilator lint_off UNUSEDSIGNAL
    logic [23:0] excess;
    // verilator lint_on UNUSEDSIGNAL
    product = slope * average;
    excess = 24'(product) + ~24'({slope_floor, 5'd0}) + ~24'(random) + 24'd1;
    return (average[12:5] >= wred_min) & !excess[23];
  endfunction

  // Read the profile of the waiting enqueue while it is issued
  // The read runs one stage ahead of the state memory, so the slope product
  // below starts from a register.
  sram_32x46_1r1w u_profile (
    .read_clk      (clk),
    .read_enable   (profile_read_enable),
    .read_address  (profile_read_row),
    .read_data     (read_data),
    .write_clk     (fabric_clk),
    .write_enable  (profile_write_enable),
    .write_address (profile_write_row),
    .write_data    (profile_write_data)
  );

  always_ff @(posedge clk) begin
    row_e2 <= profile_read_row;
    random_e2 <= issue_random;
  end

  // Take the committed row from the held register while the bypass is on
  always_ff @(posedge clk) begin
    if (bypass_active && bypass_row == row_e2) begin
      profile_e3 <= bypass_data;
    end else begin
      profile_e3 <= read_data;
    end
    random_e3 <= random_e2;
  end

  // Multiply slope by minimum and mask the EWMA dither
  assign slope_floor_e3 = profile_e3.slope * profile_e3.wred_min;
  assign random_step_e3 = random_e3[30:16] & 15'((16'd1 << profile_e3.weight) - 16'd1);

  // Find the previous descriptor for the WRED average
  // When it is the operation one ahead, the forwarded entry without it is
  // right. Otherwise it has passed the update stage and sits in the last
  // descriptor register, or is about to enter it.
  assign previous_descriptor_e3 = operation_e4.enqueue | operation_e4.dequeue;
  assign forward2_e3 = operation_valid(operation_e5) & (operation_e5.voq == operation_e3.voq);

  always_comb begin
    if (operation_e5.enqueue || operation_e5.dequeue) begin
      previous_match_e3 = operation_e5.enqueue & (operation_e5.voq == operation_e3.voq);
      last_next_average = average_before_e5;
    end else begin
      previous_match_e3 = last_valid & last_enqueue & (last_voq == operation_e3.voq);
      last_next_average = last_average;
    end
  end

  assign select_last_e3 = !previous_descriptor_e3 & previous_match_e3;

  // Register the WRED average a stage early
  // Only an enqueue two ahead on the same VOQ changes the average behind the
  // forwarded entry, so its new average is taken as it is computed.
  always_ff @(posedge clk) begin
    profile_e4 <= profile_e3;
    slope_floor_e4 <= slope_floor_e3;
    random_e4 <= random_e3[15:0];
    random_step_e4 <= random_step_e3;
    forward2_e4 <= forward2_e3;
    average_memory_e4 <= average_e3;
    if (select_last_e3) begin
      wred_average_e4 <= last_next_average;
    end else if (forward2_e3 && operation_e5.enqueue) begin
      wred_average_e4 <= average_e5;
    end else begin
      wred_average_e4 <= average_e3;
    end
  end

  // Split the held average at bit w
  assign average_held_e4 = forward2_e4 ? average_e6 : average_memory_e4;
  assign weight_mask_e4 = 15'((16'd1 << profile_e4.weight) - 16'd1);

  always_ff @(posedge clk) begin
    profile_e5 <= profile_e4;
    wred_hit_e5 <= operation_e4.enqueue & wred_test(wred_average_e4, profile_e4.slope, profile_e4.wred_min, slope_floor_e4, random_e4) & (sample_e4[12:5] >= profile_e4.wred_min);
    forward1_e5 <= operation_valid(operation_e5) & (operation_e5.voq == operation_e4.voq);
    average_held_e5 <= average_held_e4;
    held_base_e5 <= average_held_e4 - (average_held_e4 >> profile_e4.weight);
    held_low_e5 <= average_held_e4 & weight_mask_e4[12:0];
    sample_sum_e5 <= 16'(sample_e4) + 16'(random_step_e4);
    weight_mask_e5 <= weight_mask_e4;
  end

  // Step the EWMA, A + floor((V - A) / 2^w) with V = S + u
  // Split at bit w, the step is (V >> w) - (A >> w) - borrow. The held average
  // is split a stage early, and the average left by the operation one ahead is
  // split here, so both steps run in parallel and are chosen last.
  assign sample_high_e5 = 13'(sample_sum_e5 >> profile_e5.weight);
  assign sample_low_e5 = sample_sum_e5[14:0] & weight_mask_e5;
  assign newer_base_e5 = average_e6 - (average_e6 >> profile_e5.weight);
  assign average_newer_e5 = newer_base_e5 + sample_high_e5 - 13'(sample_low_e5 < (15'(average_e6) & weight_mask_e5));
  assign average_held_next_e5 = held_base_e5 + sample_high_e5 - 13'(sample_low_e5 < 15'(held_low_e5));
  assign average_before_e5 = forward1_e5 ? average_e6 : average_held_e5;
  assign average_e5 = forward1_e5 ? average_newer_e5 : average_held_next_e5;

  always_ff @(posedge clk) begin
    average_e6 <= average_next_e5;
  end

  // Remember the last descriptor that left the update stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (operation_e5.enqueue || operation_e5.dequeue) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_e5.enqueue || operation_e5.dequeue) begin
      last_enqueue <= operation_e5.enqueue;
      last_voq <= operation_e5.voq;
      last_average <= average_before_e5;
    end
  end

endmodule
