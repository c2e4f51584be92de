// Constants and the window descriptor shared by the units of one context.
package ctx_pkg;

  localparam int SYMBOL_SAMPLES = 496;
  // A dump sums 31 chips of 6-bit samples, at most 992 in size, so 11 bits hold it
  // exactly and the upper five bits of its 16-bit value are copies of the sign
  localparam int DUMP_WIDTH = 11;

  // WINDOW DESCRIPTOR
  typedef struct packed {
    logic       active;
    logic       search;
    logic       search_first;
    logic       search_last;
    logic       acquire_first;
    logic       acquire_second;
    logic       accumulate;
    logic       accumulate_first;
    logic       accumulate_last;
    logic       track;
    logic       track_first;
    logic [8:0] base;
  } window_t;

  // LINE CODE KINDS
  localparam logic [1:0] CODE_NONE = 2'd0;
  localparam logic [1:0] CODE_MIDDLE = 2'd1;
  localparam logic [1:0] CODE_FIRST = 2'd2;
  localparam logic [1:0] CODE_LAST = 2'd3;

endpackage
