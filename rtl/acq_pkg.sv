// ------------------------------------------------------------------
// acq_pkg.sv    Shared sizes and the memory BIST bus
// ------------------------------------------------------------------

package acq_pkg;

  // matched filter size, set at trial synthesis
  localparam int TAPS     = 48;
  localparam int SEGMENTS = (2048 + TAPS - 1) / TAPS;
  localparam int BANKS    = 4;
  localparam int PEAKS    = 4;

  // broadcast from mbist_ctrl to every collar
  typedef struct packed {
    logic       en;
    logic       port_b;
    logic       write;
    logic       read;
    logic [7:0] addr;
    logic       data;
    logic       check;
    logic       expected;
    logic       clear;
  } mbist_bus_t;

endpackage
