// Shared sizes and formats

package voq_pkg;

  // DRAM pools
  localparam int POOL_COUNT = 20;

  // VOQ state entry
  typedef struct packed {
    logic [1:0]  level;
    logic [11:0] tail;
    logic [11:0] head;
    logic        dram;
    logic [12:0] average;
    logic [23:0] depth;
  } entry_t;

  // Drop and mark profile
  typedef struct packed {
    logic [4:0] pool;
    logic       ecn;
    logic [3:0] weight;
    logic [7:0] slope;
    logic [7:0] wred_min;
    logic [9:0] spill;
    logic [9:0] tail_limit;
  } profile_t;

  // Issued operation, bits 48:0 as in the descriptor
  // The control field holds ect and profile for an enqueue, and pool and dram
  // for a dequeue.
  typedef struct packed {
    logic        enqueue;
    logic        dequeue;
    logic        refresh;
    logic [6:0]  tag;
    logic [11:0] segment;
    logic [5:0]  control;
    logic [13:0] length;
    logic [9:0]  voq;
  } operation_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic operation_valid(operation_t operation);
    return operation.enqueue | operation.dequeue | operation.refresh;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

endpackage
