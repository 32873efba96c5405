// Shared constants of the low-order demultiplexer.
package lodm_pkg;

  // FRAME AND MULTIFRAME
  localparam int ROUNDS = 952;                 // rounds per OPU multiframe
  localparam int HALF_ROUNDS = 476;            // window for round order
  localparam int SLOTS = 20;                   // tributary slots per slice
  localparam int SLICES = 4;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;

  // JUSTIFICATION CONTROL
  // C bits inverted for a step of one, C1 in bit 13
  localparam logic [13:0] JC_INCREMENT_MASK = 14'b10101010101010;
  localparam logic [13:0] JC_DECREMENT_MASK = 14'b01010101010101;

  // MSI ACCEPTANCE AND SLICE STATUS
  localparam int MSI_ACCEPT_COUNT = 3;         // equal multiframes before a value is accepted
  localparam int STATUS_BITS = 71;             // status word from the slice clock

  // PORTS AND CLIENTS
  localparam int PORTS = 4;
  localparam int CLIENTS_PER_PORT = 32;
  localparam int MAX_PORT_SLOTS = 26;

  // READ PATH
  localparam int OB_DEPTH = 12;                // output buffer and request queue entries
  localparam int CANDIDATES = 2;               // distinct clients seen per queue

  // ROUND GATING
  localparam int OVERRUN_LEAD = 6;
  localparam int LATE_SLOT = 13;               // next round's slot from which a lead of OVERRUN_LEAD overruns
  localparam int STALL_TIMEOUT = 64;

  // ENGINE ORDER
  localparam int FLOOR_CYCLES = 32;            // a round and more, over which an engine's least lag is taken
  localparam int FRONT_MARGIN_WORDS = 20;      // floor beyond the first engine's that moves an engine to the front

endpackage
