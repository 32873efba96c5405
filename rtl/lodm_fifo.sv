// Two-clock FIFO of the slice, from the slice clock into the core clock, held in flops.
module lodm_fifo #(
  parameter int FIFO_DEPTH = 8,
  parameter int WIDTH      = 162
) (
  // WRITE SIDE
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             write_overflow,
  output logic             write_reset_busy,

  // READ SIDE
  input  logic             read_clock,
  input  logic             read_reset_n,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop_ready,
  output logic             read_reset_busy,
  output logic             read_reset_done,

  // SCAN
  input  logic             test_enable
);

  // POINTER CODING
  // A pointer counts 2 x FIFO_DEPTH states as a lap bit and an entry address.
  // Its code is taken from the middle of the reflected Gray sequence, where
  // the first and the last code differ in the top bit only, so every step
  // changes one bit, the wrap included, whatever the depth.
  localparam int ADDRESS_BITS = $clog2(FIFO_DEPTH);
  localparam int POINTER_BITS = $clog2(2 * FIFO_DEPTH);
  localparam int WINDOW_START = 2 ** (POINTER_BITS - 1) - FIFO_DEPTH;

  typedef logic [ADDRESS_BITS-1:0] address_t;
  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t window_code(input logic lap, input address_t address);
    pointer_t index;
    index = pointer_t'(WINDOW_START) + pointer_t'(address);
    if (lap) begin
      index = index + pointer_t'(FIFO_DEPTH);
    end
    return index ^ (index >> 1);
  endfunction

  localparam address_t LAST_ADDRESS = address_t'(FIFO_DEPTH - 1);

  // WRITE SIDE SIGNALS
  logic     write_reset;
  logic     write_busy;
  logic     write_clear;
  logic     write_full;
  logic     write_accept;
  logic     write_request_q;      // own reset, until the read side has seen it
  logic     write_cleared_q;
  logic     write_busy_q;
  logic     overflow_q;
  logic     write_lap_q;
  address_t write_address_q;
  pointer_t write_pointer_q;
  pointer_t write_full_pointer_q; // read pointer code that means full
  logic     write_lap_next;
  address_t write_address_next;

  // READ SIDE SIGNALS
  logic     read_reset;
  logic     read_busy;
  logic     read_clear;
  logic     read_pop;
  logic     read_request_q;       // own reset, until the write side has seen it
  logic     read_cleared_q;
  logic     read_busy_q;
  logic     read_done_q;
  logic     valid_q;
  logic     read_lap_q;
  address_t read_address_q;
  pointer_t read_pointer_q;
  logic     read_lap_next;
  address_t read_address_next;
  pointer_t read_pointer_next;

  // CROSSING SIGNALS
  pointer_t read_pointer_sync;
  logic     write_acknowledge_sync;
  logic     read_request_sync;
  pointer_t write_pointer_sync;
  logic     write_request_sync;
  logic     read_acknowledge_sync;
  logic     write_busy_sync;

  // STORAGE
  logic [WIDTH-1:0]      entry_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] entry_enable;
  logic [FIFO_DEPTH-1:0] entry_clock;

  // WRITE SIDE
  assign write_reset = !write_reset_n;

  // A reset of either side holds the write side until the handshake is over.
  assign write_busy = write_reset || write_request_q || write_acknowledge_sync || read_request_sync;

  assign write_clear = (write_request_q && write_acknowledge_sync) || read_request_sync;

  assign write_full = (read_pointer_sync == write_full_pointer_q);

  assign write_accept = push && !write_busy && !write_full;

  // reset handshake
  // As in the w11 memlib two-clock FIFO (fifo_2c_dram), reset handshake, but
  // the request is withdrawn only a cycle after the pointer was cleared, so
  // the read side never leaves its handshake on an old write pointer.
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_request_q <= 1'b1;
    end else if (write_acknowledge_sync && write_cleared_q) begin
      write_request_q <= 1'b0;
    end
  end

  always_ff @(posedge write_clock) begin
    write_cleared_q <= write_clear;
    write_busy_q <= write_busy;
  end

  // overflow flag
  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      overflow_q <= 1'b0;
    end else if (push && !write_busy && write_full) begin
      overflow_q <= 1'b1;
    end
  end

  // write pointer
  always_comb begin
    write_lap_next = write_lap_q;
    write_address_next = write_address_q + 1'b1;
    if (write_address_q == LAST_ADDRESS) begin
      write_lap_next = !write_lap_q;
      write_address_next = '0;
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_lap_q <= 1'b0;
      write_address_q <= '0;
      write_pointer_q <= window_code(1'b0, '0);
      write_full_pointer_q <= window_code(1'b1, '0);
    end else if (write_accept) begin
      write_lap_q <= write_lap_next;
      write_address_q <= write_address_next;
      write_pointer_q <= window_code(write_lap_next, write_address_next);
      write_full_pointer_q <= window_code(!write_lap_next, write_address_next);
    end
  end

  // entries, each on its own gated clock
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    assign entry_enable[entry] = write_accept && (write_address_q == address_t'(entry));

    lodm_clock_gate u_clock_gate (
      .clk         (write_clock),
      .enable      (entry_enable[entry]),
      .test_enable (test_enable),
      .gated_clock (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      data_q <= push_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign write_overflow = overflow_q;
  assign write_reset_busy = write_busy;

  // SYNCHRONIZERS INTO THE WRITE SIDE
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_pointer
    lodm_sync u_sync_read_pointer (
      .clock    (write_clock),
      .data_in  (read_pointer_q[bit_index]),
      .data_out (read_pointer_sync[bit_index])
    );
  end

  lodm_sync u_sync_write_acknowledge (
    .clock    (write_clock),
    .data_in  (write_request_sync),
    .data_out (write_acknowledge_sync)
  );

  lodm_sync u_sync_read_request (
    .clock    (write_clock),
    .data_in  (read_request_q),
    .data_out (read_request_sync)
  );

  // SYNCHRONIZERS INTO THE READ SIDE
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_pointer
    lodm_sync u_sync_write_pointer (
      .clock    (read_clock),
      .data_in  (write_pointer_q[bit_index]),
      .data_out (write_pointer_sync[bit_index])
    );
  end

  lodm_sync u_sync_write_request (
    .clock    (read_clock),
    .data_in  (write_request_q),
    .data_out (write_request_sync)
  );

  lodm_sync u_sync_read_acknowledge (
    .clock    (read_clock),
    .data_in  (read_request_sync),
    .data_out (read_acknowledge_sync)
  );

  lodm_sync u_sync_write_busy (
    .clock    (read_clock),
    .data_in  (write_busy_q),
    .data_out (write_busy_sync)
  );

  // READ SIDE
  assign read_reset = !read_reset_n;

  // The read side also waits for the write side to leave its handshake, so
  // that anything sent to the slice clock on read_reset_done finds it running.
  assign read_busy = read_reset || read_request_q || read_acknowledge_sync || write_request_sync || write_busy_sync;

  assign read_clear = (read_request_q && read_acknowledge_sync) || write_request_sync;

  assign read_pop = valid_q && pop_ready && !read_busy;

  // reset handshake
  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_request_q <= 1'b1;
    end else if (read_acknowledge_sync && read_cleared_q) begin
      read_request_q <= 1'b0;
    end
  end

  always_ff @(posedge read_clock) begin
    read_cleared_q <= read_clear;
    read_busy_q <= read_busy;
    read_done_q <= read_busy_q && !read_busy;
  end

  // read pointer
  always_comb begin
    read_lap_next = read_lap_q;
    read_address_next = read_address_q + 1'b1;
    if (read_address_q == LAST_ADDRESS) begin
      read_lap_next = !read_lap_q;
      read_address_next = '0;
    end
  end

  always_comb begin
    read_pointer_next = read_pointer_q;
    if (read_pop) begin
      read_pointer_next = window_code(read_lap_next, read_address_next);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_lap_q <= 1'b0;
      read_address_q <= '0;
      read_pointer_q <= window_code(1'b0, '0);
    end else if (read_pop) begin
      read_lap_q <= read_lap_next;
      read_address_q <= read_address_next;
      read_pointer_q <= read_pointer_next;
    end
  end

  // head valid, compared against the pointer after this cycle's pop
  always_ff @(posedge read_clock) begin
    valid_q <= !read_busy && (write_pointer_sync != read_pointer_next);
  end

  assign pop_valid = valid_q && !read_busy;
  assign pop_data = entry_data[read_address_q];
  assign read_reset_busy = read_busy;
  assign read_reset_done = read_done_q;

endmodule
