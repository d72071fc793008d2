// Shared codes and sizes of the ATU
package atu_pkg;

  // Request op codes as seen on req_op
  localparam logic [2:0] OP_LOAD  = 3'd0;
  localparam logic [2:0] OP_STORE = 3'd1;
  localparam logic [2:0] OP_ADD   = 3'd2;

  // Op codes on the slice's sreq_op
  localparam logic [1:0] SOP_LOAD  = 2'd0;
  localparam logic [1:0] SOP_STORE = 2'd1;
  localparam logic [1:0] SOP_ADD   = 2'd2;

  localparam int LANE_SLOTS  = 8;
  localparam int SLICES      = 8;
  localparam int WORD_BITS   = 11;
  localparam int TAG_BITS    = 6;

  // Sort-window entries per slice, which is also each slice's credit count
  localparam int WINDOW_DEPTH = 24;

  // Collector beats, the conflict-free load latency plus two
  localparam int COLLECTOR_SLOTS = 8;

endpackage
