// Pending bits and refresh scan

module voq_pending (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set_all,
  input  logic       set_valid,
  input  logic [9:0] set_voq,
  output logic       refresh_valid,
  output logic [9:0] refresh_voq,
  input  logic       refresh_issue
);

  logic [31:0] pending [32];
  logic [4:0]  scan_window;
  logic [31:0] window_bits;
  logic [4:0]  window_tag;
  logic [31:0] lowest_bit;
  logic [4:0]  lowest_index;
  logic [31:0] taken_bits;
  logic [31:0] remaining_bits;
  logic [31:0] next_window_bits;

  // Find the lowest pending VOQ of the held window
  assign lowest_bit = window_bits & (~window_bits + 32'd1);

  always_comb begin
    lowest_index = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (window_bits[i]) begin
        lowest_index = 5'(i);
      end
    end
  end

  assign refresh_valid = |window_bits;
  assign refresh_voq = {window_tag, lowest_index};

  assign taken_bits = refresh_issue ? lowest_bit : 32'd0;
  assign remaining_bits = window_bits & ~taken_bits;

  // Set and clear the pending bits
  always_ff @(posedge clk) begin
    for (int w = 0; w < 32; w++) begin
      if (!rst_n) begin
        pending[w] <= 32'd0;
      end else if (set_all) begin
        pending[w] <= '1;
      end else begin
        for (int b = 0; b < 32; b++) begin
          if (set_valid && set_voq == 10'(w * 32 + b)) begin
            pending[w][b] <= 1'b1;
          end else if (window_tag == 5'(w) && taken_bits[b]) begin
            pending[w][b] <= 1'b0;
          end
        end
      end
    end
  end

  // Hold a copy of the window under the scan pointer
  // The copy lags the bits by one cycle, so the bit taken now is masked.
  always_comb begin
    next_window_bits = pending[scan_window];
    if (window_tag == scan_window) begin
      next_window_bits = next_window_bits & ~taken_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_bits <= 32'd0;
      window_tag <= 5'd0;
      scan_window <= 5'd0;
    end else begin
      window_bits <= next_window_bits;
      window_tag <= scan_window;
      if (window_tag == scan_window && remaining_bits == 32'd0) begin
        scan_window <= scan_window + 5'd1;
      end
    end
  end

endmodule
