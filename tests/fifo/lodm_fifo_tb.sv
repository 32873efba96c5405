// Unit testbench of the slice's two-clock FIFO at one depth.
module lodm_fifo_tb #(
  parameter int FIFO_DEPTH = 8,
  parameter int EVENTS     = 12,  // resets in mid-traffic
  parameter int SLOW_TRAFFIC_CYCLES = 1500
);

  timeunit 1ps;
  timeprecision 1fs;

  localparam int WIDTH = 162;
  localparam int POINTER_BITS = $clog2(2 * FIFO_DEPTH);
  localparam int STATES = 2 * FIFO_DEPTH;

  // CLOCKS AND LIMITS
  // Nominal periods in ps. The slice clock gets an offset of up to 0.3%
  // so that the phase between the clocks sweeps through every value.
  localparam real CORE_PERIOD = 888.889;
  localparam real SLICE_PERIOD = 1142.857;

  // Longest time until the read side has left the handshake, as derived in
  // the crossing notes, with 1% for the clock offset: from the release of a
  // reset of any length, and from the assertion of one of minimum length.
  localparam real WRITE_TAIL_LIMIT = 1.01 * (6.0 * SLICE_PERIOD + 4.0 * CORE_PERIOD);
  localparam real READ_TAIL_LIMIT = 1.01 * (3.0 * SLICE_PERIOD + 5.0 * CORE_PERIOD);
  localparam real WRITE_TOTAL_LIMIT = 1.01 * (10.0 * SLICE_PERIOD + 4.0 * CORE_PERIOD);
  localparam real READ_TOTAL_LIMIT = 1.01 * (3.0 * SLICE_PERIOD + 9.0 * CORE_PERIOD);

  real slice_half;
  real core_half;

  logic write_clock = 1'b0;
  logic read_clock = 1'b0;

  // DESIGN UNDER TEST
  logic             write_reset_raw_n;
  logic             read_reset_raw_n;
  logic             write_reset_n;
  logic             read_reset_n;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             write_overflow;
  logic             write_reset_busy;
  logic             pop_valid;
  logic [WIDTH-1:0] pop_data;
  logic             pop_ready;
  logic             read_reset_busy;
  logic             read_reset_done;

  lodm_reset_sync u_reset_sync_write (
    .clock       (write_clock),
    .reset_in_n  (write_reset_raw_n),
    .reset_out_n (write_reset_n)
  );

  lodm_reset_sync u_reset_sync_read (
    .clock       (read_clock),
    .reset_in_n  (read_reset_raw_n),
    .reset_out_n (read_reset_n)
  );

  lodm_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .WIDTH      (WIDTH)
  ) dut (
    .write_clock      (write_clock),
    .write_reset_n    (write_reset_n),
    .push             (push),
    .push_data        (push_data),
    .write_overflow   (write_overflow),
    .write_reset_busy (write_reset_busy),
    .read_clock       (read_clock),
    .read_reset_n     (read_reset_n),
    .pop_valid        (pop_valid),
    .pop_data         (pop_data),
    .pop_ready        (pop_ready),
    .read_reset_busy  (read_reset_busy),
    .read_reset_done  (read_reset_done),
    .test_enable      (1'b0)
  );

  // POINTER CODES
  // The window is built here by reflection, apart from the design's own
  // arithmetic: codes 2^(n-1) - depth onwards of the n-bit reflected Gray
  // sequence.
  logic [POINTER_BITS-1:0] window [STATES];
  int                      code_index [logic [POINTER_BITS-1:0]];

  initial begin
    logic [POINTER_BITS-1:0] sequence_codes [2 ** POINTER_BITS];
    int length;
    int start;
    sequence_codes[0] = '0;
    sequence_codes[1] = 1;
    length = 2;
    while (length < 2 ** POINTER_BITS) begin
      for (int position = 0; position < length; position++) begin
        sequence_codes[length + position] = sequence_codes[length - 1 - position] | (1 << $clog2(length));
      end
      length = length * 2;
    end
    start = 2 ** (POINTER_BITS - 1) - FIFO_DEPTH;
    for (int position = 0; position < STATES; position++) begin
      window[position] = sequence_codes[start + position];
      code_index[sequence_codes[start + position]] = position;
    end
  end

  // word contents from its number, which the low 32 bits carry
  function automatic logic [WIDTH-1:0] pattern(input int unsigned number);
    logic [WIDTH-1:0] word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      word[bit_index] = number[bit_index % 32] ^ (bit_index >= 32) ^ bit_index[0];
    end
    return word;
  endfunction

  function automatic int unsigned number_of(input logic [WIDTH-1:0] word);
    int unsigned number;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      number[bit_index] = word[bit_index] ^ bit_index[0];
    end
    return number;
  endfunction

  function automatic int window_steps(input logic [POINTER_BITS-1:0] from, input logic [POINTER_BITS-1:0] to);
    return (code_index[to] - code_index[from] + STATES) % STATES;
  endfunction

  // TEST STATE
  int unsigned push_number = 0;
  bit          traffic = 1'b0;
  bit          slow_reader = 1'b0;
  bit          full_rate_check = 1'b0;
  bit          started = 1'b0;
  int unsigned expected [$];
  int unsigned accepted_count = 0;
  int unsigned popped_count = 0;
  int unsigned dropped_count = 0;
  int unsigned flushed_count = 0;
  int          occupancy_peak = 0;
  bit          overflow_due = 1'b0;
  bit          write_busy_last = 1'b1;
  bit          read_busy_last = 1'b1;
  realtime     read_idle_time = 0;
  int          error_count = 0;

  // WRITER
  always @(posedge write_clock) begin
    push <= traffic;
    push_data <= pattern(push_number);
    if (traffic) begin
      push_number <= push_number + 1;
    end
  end

  // READER
  always @(posedge read_clock) begin
    if (slow_reader) begin
      pop_ready <= ($urandom_range(0, 99) < 30);
    end else begin
      pop_ready <= 1'b1;
    end
  end

  // WRITE SIDE CHECKS
  logic [POINTER_BITS-1:0] write_pointer_last;
  logic [POINTER_BITS-1:0] read_pointer_sync_last;

  always @(posedge write_clock) begin
    if (started) begin
      // handshake over: every earlier word is gone and the pointer starts anew
      if (write_busy_last && !write_reset_busy) begin
        flushed_count += expected.size();
        expected.delete();
        if (dut.write_pointer_q !== window[0]) begin
          $error("write pointer %b after the handshake, expected %b", dut.write_pointer_q, window[0]);
          error_count++;
        end
      end

      if ($isunknown({write_overflow, write_reset_busy})) begin
        $error("write side control output unknown");
        error_count++;
      end

      if (overflow_due && write_overflow !== 1'b1) begin
        $error("word dropped without the overflow flag");
        error_count++;
      end
      overflow_due = 1'b0;

      if (write_reset_busy && dut.write_accept) begin
        $error("word accepted during a handshake");
        error_count++;
      end

      if (dut.write_accept) begin
        expected.push_back(number_of(push_data));
        accepted_count++;
      end else if (push && !write_reset_busy) begin
        dropped_count++;
        overflow_due = 1'b1;
        if (full_rate_check) begin
          $error("word %0d dropped at full rate, writer sees %0d of %0d entries in use",
                 number_of(push_data),
                 window_steps(dut.read_pointer_sync, dut.write_pointer_q), FIFO_DEPTH);
          error_count++;
        end
      end

      if (full_rate_check && !write_reset_busy && push) begin
        if (window_steps(dut.read_pointer_sync, dut.write_pointer_q) > occupancy_peak) begin
          occupancy_peak = window_steps(dut.read_pointer_sync, dut.write_pointer_q);
        end
      end

      if (full_rate_check && write_overflow) begin
        $error("overflow flag raised at full rate");
        error_count++;
      end

      // one bit per step of the write pointer, wrap included
      if (dut.write_pointer_q !== write_pointer_last) begin
        if (!write_busy_last && dut.write_pointer_q !== window[(code_index[write_pointer_last] + 1) % STATES]) begin
          $error("write pointer stepped from %b to %b", write_pointer_last, dut.write_pointer_q);
          error_count++;
        end
        if (!write_busy_last && $countones(dut.write_pointer_q ^ write_pointer_last) != 1) begin
          $error("write pointer changed %0d bits", $countones(dut.write_pointer_q ^ write_pointer_last));
          error_count++;
        end
      end

      // the synchronized read pointer only moves forward through the window,
      // by several codes where the core popped more than once a slice cycle
      if (dut.read_pointer_sync !== read_pointer_sync_last && !write_busy_last) begin
        if (!code_index.exists(dut.read_pointer_sync)) begin
          $error("synchronized read pointer %b is no code of the window", dut.read_pointer_sync);
          error_count++;
        end else if (window_steps(read_pointer_sync_last, dut.read_pointer_sync) > FIFO_DEPTH) begin
          $error("synchronized read pointer moved back from %b to %b", read_pointer_sync_last, dut.read_pointer_sync);
          error_count++;
        end
      end
    end

    write_pointer_last = dut.write_pointer_q;
    read_pointer_sync_last = dut.read_pointer_sync;
    write_busy_last = write_reset_busy;
  end

  // READ SIDE CHECKS
  logic [POINTER_BITS-1:0] read_pointer_last;
  logic [POINTER_BITS-1:0] write_pointer_sync_last;

  always @(posedge read_clock) begin
    if (started) begin
      if (read_busy_last && !read_reset_busy) begin
        if (dut.read_pointer_q !== window[0]) begin
          $error("read pointer %b after the handshake, expected %b", dut.read_pointer_q, window[0]);
          error_count++;
        end
      end

      if ($isunknown({pop_valid, read_reset_busy, read_reset_done})) begin
        $error("read side control output unknown");
        error_count++;
      end

      if (read_reset_busy && pop_valid) begin
        $error("word offered during a handshake");
        error_count++;
      end

      if (pop_valid && pop_ready) begin
        int unsigned number;
        number = number_of(pop_data);
        popped_count++;
        if (pop_data !== pattern(number)) begin
          $error("word %0d corrupted", number);
          error_count++;
        end
        if (expected.size() == 0) begin
          $error("word %0d popped, none expected", number);
          error_count++;
        end else if (number != expected[0]) begin
          if (number > expected[0]) begin
            $error("word %0d lost, word %0d popped", expected[0], number);
          end else begin
            $error("word %0d popped again or out of order, word %0d expected", number, expected[0]);
          end
          error_count++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
      end

      if (dut.read_pointer_q !== read_pointer_last && !read_busy_last) begin
        if (dut.read_pointer_q !== window[(code_index[read_pointer_last] + 1) % STATES]) begin
          $error("read pointer stepped from %b to %b", read_pointer_last, dut.read_pointer_q);
          error_count++;
        end
        if ($countones(dut.read_pointer_q ^ read_pointer_last) != 1) begin
          $error("read pointer changed %0d bits", $countones(dut.read_pointer_q ^ read_pointer_last));
          error_count++;
        end
      end

      // the write pointer enters the faster clock, so its copy steps one code at a time
      if (dut.write_pointer_sync !== write_pointer_sync_last && !read_busy_last) begin
        if (dut.write_pointer_sync !== window[(code_index[write_pointer_sync_last] + 1) % STATES]) begin
          $error("synchronized write pointer stepped from %b to %b", write_pointer_sync_last, dut.write_pointer_sync);
          error_count++;
        end
        if ($countones(dut.write_pointer_sync ^ write_pointer_sync_last) != 1) begin
          $error("synchronized write pointer changed %0d bits", $countones(dut.write_pointer_sync ^ write_pointer_sync_last));
          error_count++;
        end
      end
    end

    read_pointer_last = dut.read_pointer_q;
    write_pointer_sync_last = dut.write_pointer_sync;
    read_busy_last = read_reset_busy;
  end

  // handshake end
  always @(negedge read_reset_busy) begin
    read_idle_time = $realtime;
  end

  // done pulse: one core cycle, two cycles after the read side leaves a handshake
  logic read_busy_before = 1'b1;
  logic read_busy_earlier = 1'b1;

  always @(posedge read_clock) begin
    if (started && read_reset_done !== (read_busy_earlier && !read_busy_before)) begin
      $error("handshake done is %b, read busy was %b then %b", read_reset_done, read_busy_earlier, read_busy_before);
      error_count++;
    end
    if (started && read_reset_done && write_reset_busy) begin
      $error("handshake done while the write side is still in it");
      error_count++;
    end
    read_busy_earlier = read_busy_before;
    read_busy_before = read_reset_busy;
  end

  // SEQUENCE
  real tail_worst [3] = '{0.0, 0.0, 0.0};
  real total_worst [3] = '{0.0, 0.0, 0.0};
  int  reset_count [3] = '{0, 0, 0};

  // Kind 0 resets the write side, 1 the read side, 2 both with a random skew.
  // A short reset has the specification's minimum length of four cycles of
  // its own clock, a long one up to four times that.
  task automatic reset_and_wait(input int kind, input bit short_reset);
    realtime assert_time;
    realtime release_time;
    real     write_length;
    real     read_length;
    real     skew;

    write_length = 4.0 * 2.0 * slice_half;
    read_length = 4.0 * 2.0 * core_half;
    if (!short_reset) begin
      write_length = write_length * (1.0 + $urandom_range(0, 300) / 100.0);
      read_length = read_length * (1.0 + $urandom_range(0, 300) / 100.0);
    end
    #($urandom_range(0, 1142) * 1.0ps);
    assert_time = $realtime;
    if (kind == 0) begin
      write_reset_raw_n = 1'b0;
      #(write_length * 1.0ps);
      write_reset_raw_n = 1'b1;
    end else if (kind == 1) begin
      read_reset_raw_n = 1'b0;
      #(read_length * 1.0ps);
      read_reset_raw_n = 1'b1;
    end else begin
      skew = $urandom_range(0, 2000);
      fork
        begin
          write_reset_raw_n = 1'b0;
          #(write_length * 1.0ps);
          write_reset_raw_n = 1'b1;
        end
        begin
          #(skew * 1.0ps);
          read_reset_raw_n = 1'b0;
          #(read_length * 1.0ps);
          read_reset_raw_n = 1'b1;
        end
      join
    end
    release_time = $realtime;
    finish_handshake(kind, short_reset, assert_time, release_time);
  endtask

  task automatic finish_handshake(input int kind, input bit short_reset, input realtime assert_time,
                                  input realtime release_time);
    real tail;
    real total;
    int  quiet;
    int  cycles;

    reset_count[kind]++;
    quiet = 0;
    cycles = 0;
    while (quiet < 8) begin
      @(posedge read_clock);
      cycles++;
      if (write_reset_busy || read_reset_busy) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycles > 200) begin
        $fatal(1, "handshake did not end");
      end
    end

    tail = read_idle_time - release_time;
    total = read_idle_time - assert_time;
    if (tail > tail_worst[kind]) begin
      tail_worst[kind] = tail;
    end
    if (short_reset && total > total_worst[kind]) begin
      total_worst[kind] = total;
    end
    if (tail > (kind == 1 ? READ_TAIL_LIMIT : WRITE_TAIL_LIMIT)) begin
      $error("handshake ended %0.0f ps after the reset release", tail);
      error_count++;
    end
    if (short_reset && kind != 2 && total > (kind == 0 ? WRITE_TOTAL_LIMIT : READ_TOTAL_LIMIT)) begin
      $error("handshake ended %0.0f ps after the reset assertion", total);
      error_count++;
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) @(posedge write_clock);
  endtask

  initial begin
    int unsigned seed;
    real offset;
    int draw;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    draw = $urandom_range(0, 6000);
    offset = 1.0 + (draw - 3000) * 1.0e-6;
    slice_half = SLICE_PERIOD * offset / 2.0;
    core_half = CORE_PERIOD / 2.0;

    // both resets from the random start state, at the minimum length
    write_reset_raw_n = 1'b0;
    read_reset_raw_n = 1'b0;
    push = 1'b0;
    push_data = '0;
    pop_ready = 1'b1;

    fork
      begin
        #($urandom_range(0, 1142) * 1.0ps);
        forever begin
          #(slice_half * 1.0ps);
          write_clock = !write_clock;
        end
      end
      begin
        #($urandom_range(0, 888) * 1.0ps);
        forever begin
          #(core_half * 1.0ps);
          read_clock = !read_clock;
        end
      end
    join_none

    fork
      begin
        @(posedge write_clock);
        #(4.0 * 2.0 * slice_half * 1.0ps);
        write_reset_raw_n = 1'b1;
      end
      begin
        @(posedge read_clock);
        #(4.0 * 2.0 * core_half * 1.0ps);
        read_reset_raw_n = 1'b1;
      end
      begin
        repeat (3) @(posedge read_clock);
        started = 1'b1;
      end
    join
    finish_handshake(2, 1'b0, 0.0, $realtime);
    if (write_overflow !== 1'b0 || write_reset_busy !== 1'b0) begin
      $error("write side control output unknown or set after reset");
      error_count++;
    end

    // full rate
    traffic = 1'b1;
    full_rate_check = 1'b1;
    run_cycles(400);

    // resets in mid-traffic: write side alone, read side alone, both
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      reset_and_wait(event_index % 3, event_index % 2 == 0);
      run_cycles($urandom_range(100, 500));
    end

    // slow reader: the FIFO fills and drops with the overflow flag
    full_rate_check = 1'b0;
    slow_reader = 1'b1;
    run_cycles(SLOW_TRAFFIC_CYCLES);
    if (write_overflow !== 1'b1) begin
      $error("no overflow with a slow reader");
      error_count++;
    end
    slow_reader = 1'b0;
    run_cycles(20);

    // a write reset clears the flag
    reset_and_wait(0, 1'b1);
    if (write_overflow !== 1'b0) begin
      $error("overflow flag not cleared by the write reset");
      error_count++;
    end

    full_rate_check = 1'b1;
    run_cycles(600);

    // drain
    traffic = 1'b0;
    run_cycles(40);
    if (expected.size() != 0) begin
      $error("%0d words never arrived", expected.size());
      error_count++;
    end
    if (pop_valid !== 1'b0 || dut.read_pointer_q !== dut.write_pointer_q) begin
      $error("FIFO not empty after the drain");
      error_count++;
    end

    $display("depth %0d: %0d words accepted, %0d popped, %0d dropped by the slow reader, %0d flushed by resets",
             FIFO_DEPTH, accepted_count, popped_count, dropped_count, flushed_count);
    $display("depth %0d: resets of the write side %0d, read side %0d, both %0d; slice clock offset %0.0f ppm",
             FIFO_DEPTH, reset_count[0], reset_count[1], reset_count[2], (offset - 1.0) * 1.0e6);
    $display("depth %0d: writer sees at most %0d entries in use at full rate",
             FIFO_DEPTH, occupancy_peak);
    $display("depth %0d: read side out after release write %0.0f ps, read %0.0f ps, both %0.0f ps",
             FIFO_DEPTH, tail_worst[0], tail_worst[1], tail_worst[2]);
    $display("depth %0d: read side out after assertion at minimum length write %0.0f ps, read %0.0f ps",
             FIFO_DEPTH, total_worst[0], total_worst[1]);
    if (error_count != 0) begin
      $fatal(1, "depth %0d: %0d errors", FIFO_DEPTH, error_count);
    end
    $display("depth %0d: PASS", FIFO_DEPTH);
    $finish;
  end

endmodule
