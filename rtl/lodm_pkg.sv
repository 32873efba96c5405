// Shared constants of the low-order demultiplexer.
package lodm_pkg;

  // FRAME AND MULTIFRAME
  localparam int ROUNDS = 952;                 // rounds per OPU multiframe
  localparam int HALF_ROUNDS = 476;            // window for round order
  localparam int SLOTS = 20;                   // tributary slots per slice
  localparam int SLICES = 4;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;

  // PORTS AND CLIENTS
  localparam int PORTS = 4;
  localparam int CLIENTS_PER_PORT = 32;
  localparam int MAX_PORT_SLOTS = 26;

  // READ PATH
  localparam int OB_DEPTH = 12;                // output buffer and request queue entries
  localparam int CANDIDATES = 2;               // distinct clients seen per queue

  // ROUND GATING
  localparam int OVERRUN_LEAD = 6;
  localparam int STALL_TIMEOUT = 64;

endpackage
