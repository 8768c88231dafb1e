// Issue arbiter

module voq_arbiter
  import voq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_enable,
  input  logic        enqueue_valid,
  input  logic [48:0] enqueue_data,
  output logic        enqueue_pop,
  input  logic        dequeue_valid,
  input  logic [48:0] dequeue_data,
  output logic        dequeue_pop,
  input  logic        result_release,
  input  logic        refresh_valid,
  input  logic [9:0]  refresh_voq,
  output logic        refresh_issue,
  output operation_t  issue_operation,
  output logic [30:0] issue_random
);

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  logic [3:0]  credit;
  logic        credit_available;
  logic        last_dequeue;
  logic [31:0] lfsr;

  // Pick a descriptor, alternating when both wait
  assign credit_available = issue_enable & (credit != 4'd0);
  assign enqueue_pop = credit_available & enqueue_valid & (!dequeue_valid | last_dequeue);
  assign dequeue_pop = credit_available & dequeue_valid & (!enqueue_valid | !last_dequeue);

  // Fill an idle slot with a refresh
  assign refresh_issue = issue_enable & refresh_valid & !enqueue_pop & !dequeue_pop;

  // Build the issued operation
  always_comb begin
    issue_operation = '0;
    if (enqueue_pop) begin
      issue_operation = {3'b100, enqueue_data};
    end else if (dequeue_pop) begin
      issue_operation = {3'b010, dequeue_data};
    end else if (refresh_issue) begin
      issue_operation.refresh = 1'b1;
      issue_operation.voq = refresh_voq;
    end
  end

  assign issue_random = lfsr[30:0];

  // Count credits, alternate and step the LFSR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'd8;
      last_dequeue <= 1'b1;
      lfsr <= 32'h0000_0001;
    end else begin
      credit <= credit - 4'(enqueue_pop | dequeue_pop) + 4'(result_release);
      if (enqueue_pop) begin
        last_dequeue <= 1'b0;
        lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'h0);
      end else if (dequeue_pop) begin
        last_dequeue <= 1'b1;
      end
    end
  end

  // Check the credit range
  assert property (@(posedge clk) disable iff (!rst_n) credit <= 4'd8);

endmodule
