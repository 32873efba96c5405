Slice crossing
==============

Each slice hands its tagged words from the slice clock (875 MHz, 1142.9 ps) to the core clock (1.125 GHz,
888.9 ps) through ``lodm_fifo``, a two-clock FIFO of ``FIFO_DEPTH`` entries held in flops. The writer pushes
whenever it has a word and gets no ready back. The core clock reader takes at most one word a cycle and is
faster than the writer. The pointers and their synchronizers follow the w11 memlib two-clock FIFO
(fifo_2c_dram). Its read-first RAM is not carried over.

These notes also cover the small wrappers that the crossing and the rest of the design use: the synchronizer,
the reset synchronizer, the clock gate and the two register file macros.

FIFO ports
----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``write_clock``
     - in
     - own
     - Slice clock.
   * - ``write_reset_n``
     - in
     - write
     - Synchronized slice reset, active low.
   * - ``push``, ``push_data[WIDTH-1:0]``
     - in
     - write
     - A word to store. It is taken unless the FIFO is full or ``write_reset_busy`` is high.
   * - ``write_overflow``
     - out
     - write
     - Sticky: a word was dropped because the FIFO was full. Cleared only by the slice reset.
   * - ``write_reset_busy``
     - out
     - write
     - A reset handshake runs. Every push in such a cycle is dropped.
   * - ``read_clock``
     - in
     - own
     - Core clock.
   * - ``read_reset_n``
     - in
     - read
     - Synchronized core reset, active low.
   * - ``pop_valid``, ``pop_data[WIDTH-1:0]``
     - out
     - read
     - Head word. It leaves when ``pop_valid`` and ``pop_ready`` are both high at a rising edge.
   * - ``pop_ready``
     - in
     - read
     - The reader takes the head word.
   * - ``read_reset_busy``
     - out
     - read
     - A reset handshake runs. ``pop_valid`` is low.
   * - ``read_reset_done``
     - out
     - read
     - One-cycle pulse, one core cycle after ``read_reset_busy`` falls. The write side has left the handshake
       by then, so configuration sent on this pulse finds the slice clock side running.
   * - ``test_enable``
     - in
     - static
     - Holds the entry clock gates open in scan shift (``scan_en``).

Parameters are ``FIFO_DEPTH`` (even, 8 to 16, default 8) and ``WIDTH`` (default 162, the slice's word).

Normal operation
----------------

- The write side keeps its pointer as a lap bit and an entry address, and registers its Gray code in the same
  cycle as the entry write. A push is taken when the synchronized read pointer does not equal the code that
  means full. That code is registered next to the write pointer (same address, other lap), so full is a plain
  equality of two registers.
- Each entry has its own clock gate, enabled for the one cycle in which it is written. The data inputs of all
  entries are the push data itself, with no multiplexer.
- The read side registers ``pop_valid`` from a compare of the synchronized write pointer with the read pointer
  after this cycle's pop. ``pop_data`` is the entry at the read address, selected by an 8 to 16 way multiplexer
  from the read address register. The FIFO holds exactly ``FIFO_DEPTH`` words and has no output register.
- Every path from the slice clock to the core clock ends on a synchronizer's first stage or reads an entry.
  An entry is written at least two core cycles before its pointer makes ``pop_valid`` rise, and is not written
  again before the read pointer has come back, so these paths are bounded to one core period and have no hold
  check.

Pointer coding
--------------

A pointer counts 2 x ``FIFO_DEPTH`` states. Its code is taken from the cyclic window of the n-bit reflected Gray
sequence that starts at index 2^(n-1) - ``FIFO_DEPTH``, with n = ceil(log2(2 x ``FIFO_DEPTH``)). The window is
centred on the middle of the sequence, where index i and index 2^n - 1 - i differ in the top bit only, so the
wrap from the last code to the first changes one bit like every other step. For 8 and 16 the window is the
whole sequence, the plain Gray count.

.. list-table::
   :header-rows: 1

   * - Depth
     - n
     - Window start
     - First code
     - Last code
   * - 8
     - 4
     - 0
     - 0000
     - 1000
   * - 10
     - 5
     - 6
     - 00101
     - 10101
   * - 12
     - 5
     - 4
     - 00110
     - 10110
   * - 14
     - 5
     - 2
     - 00011
     - 10011
   * - 16
     - 5
     - 0
     - 00000
     - 10000

Both Gray registers change one bit per step, and the synchronized write pointer does too, because the core clock
samples it faster than it moves. The synchronized read pointer can move by two codes between two slice clock
samples when the core pops in two cycles in a row. That is safe, because only one bit can be changing at any
sampling edge, since two pops are at least one core period apart.

Minimum depth
-------------

At one push per slice clock the writer must never see the FIFO full. The count below follows entry 0, written
at slice edge S0 (t = 0), with the core edges at the worst phase: the first core edge falls 800 ps after S0, so
the pop lands just after a slice edge and waits almost a whole slice period to be sampled.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Time (ps)
     - Edge
     - Event
   * - 0
     - S0
     - Entry 0 is written and the write pointer register moves.
   * - 800
     - C1
     - First synchronizer stage takes the new write pointer.
   * - 1689
     - C2
     - Second stage. The read side compares it with its pointer.
   * - 2578
     - C3
     - ``pop_valid`` rises (registered compare).
   * - 3467
     - C4
     - The reader pops entry 0 and the read pointer register moves.
   * - 4571
     - S4
     - First slice clock stage takes the new read pointer (S3 at 3429 ps came 38 ps too early).
   * - 5714
     - S5
     - Second stage. The write at S5 still counts entry 0 as in use.
   * - 6857
     - S6
     - The first write that sees entry 0 free.

Entries in use in the writer's view, just before its write at each slice edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - S0
     - S1
     - S2
     - S3
     - S4
     - S5
     - S6 and later
   * - In use
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 5

So the writer sees at most 5 entries in use when it writes, and 6 with the word it is writing. A phase of the
first core edge between 762 and 889 ps gives this worst case. An earlier phase lets S3 take the pop and the count
stops at 4. A synchronizer that goes metastable and settles to the old value is the same as a capture at its next
edge, which the phase sweep already covers, so it adds nothing.

- Depth 5 drops words at full rate, and depth 6 is the exact minimum with no margin for a reader that stalls.
- The plan's even depths 8 to 16 leave a margin of at least two entries. A core cycle of reader stall at the
  wrong moment uses one entry.
- Note that this count is one below the plan's: the plan expects depths 6 and 7 to drop words, while this design
  holds them at full rate with an always-ready reader.

The unit test measures the same figure: at full rate from random phases and start states, the writer saw at most
5 entries in use at every depth, depth 5 dropped a word in every run (the full-rate check seen to fail), and
depths 8 to 16 never dropped one (see Results).

Reset handshake
---------------

The handshake is that of the w11 memlib two-clock FIFO (fifo_2c_dram), reset handshake, with two changes. Each
side has a request flag, set by its own synchronized reset and held until the other side has answered. The flag
crosses through a synchronizer and comes back through another one as the answer. While its own request is
answered, or while the other side's request is seen, a side clears its pointer.

- A request is withdrawn once its reset has ended, the answer is back, and the pointer was cleared in an earlier
  cycle, so that the other side never leaves the handshake on an old pointer (first change).
- The read side also waits for a synchronized copy of the write side's handshake state, so the write side always
  leaves first and ``read_reset_done`` comes after both (second change).

- A slice reset alone: the write side drops pushes at once. The read side stops offering words within one slice
  and two core cycles and clears its pointer, then the write side clears its own. Every word in the FIFO is
  discarded. When the reset ends, the write side takes words again as soon as the answer drops, and the read side
  follows.
- A core reset alone: the read side stops at once and clears its pointer after the write side has cleared its
  own. The write side drops pushes from the moment it sees the request until the request is withdrawn after the
  core reset ends.
- Both resets together, or one during the other's handshake: the two handshakes run side by side. In the unit
  test they ended within the bound of a slice reset alone.

A handshake, once started, runs to its end without a longer reset. Its length is bounded with each synchronizer
taking at most two periods of its destination clock, and the reset synchronizer two more cycles of its own clock
at the release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Until the read side has left the handshake
     - Bound
     - Measured (unit test)
   * - slice reset of minimum length, from its assertion
     - 10 slice + 4 core cycles, 15.0 ns
     - 13.7 ns
   * - core reset of minimum length, from its assertion
     - 3 slice + 9 core cycles, 11.4 ns
     - 10.6 ns
   * - after the release of a longer slice reset
     - 6 slice + 4 core cycles, 10.4 ns
     - 9.3 ns (9.6 ns with both resets)
   * - after the release of a longer core reset
     - 3 slice + 5 core cycles, 7.9 ns
     - 7.1 ns

The worst-case handshake is the first row: 15.0 ns, which is 14 slice cycles or 17 core cycles rounded up.
``read_reset_done`` follows one core cycle later. The write side leaves at most 9 slice + 2 core cycles
(12.1 ns) after a minimum-length slice reset is asserted.

Configuration and status
------------------------

``lodm_slice_config`` carries the configuration into the slice clock and the status out of it as held data. The
sender loads a held register and toggles a request, the receiver sees the toggle through a synchronizer, loads its
copy from the held register and toggles its acknowledge back. The held register does not change until the
acknowledge is back, so every bit that the receiver loads has been stable for at least two periods of its clock.
Both registers sit behind clock gates, and both toggles are held at 0 while the FIFO handshake runs.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Bits
     - Contents
     - Started
   * - configuration
     - 166
     - enable, MSI select (5), expected MSI bytes (160)
     - after ``cfg_load`` and at ``read_reset_done``
   * - status
     - 71
     - in frame, loss of frame, in multiframe, MSI mismatch, payload type (8), BIP-8 count (16), FIFO overflow,
       per-slot MSI mismatch (20), accepted MSI (16), accepted-valid, readout slot (5)
     - again as soon as the previous one is acknowledged

The readout fields are taken in the slice clock from the select in force and the accepted state at the edge that
loads the held status, so value, valid bit and slot always belong together.

Each transfer is bounded with a synchronizer taking at most two periods of its clock, as for the handshake below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Bound
     - ns
   * - status, from the held register's load to ``sts_*``
     - 3 core
     - 2.7
   * - status, from one held register load to the next
     - 3 core + 3 slice
     - 6.1
   * - configuration, from ``cfg_load`` to the slice copy, no transfer in flight
     - 2 core + 3 slice
     - 5.2
   * - the same, with a transfer in flight
     - 5 core + 6 slice
     - 11.3
   * - MSI select, from ``cfg_load`` to the echo on ``sts_msi_accepted_slot``
     - 11.3 + 6.1 + 2.7
     - 20.1

Synchronizers
-------------

Every crossing bit goes through ``lodm_sync``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``clock``
     - in
     - Destination clock.
   * - ``data_in``
     - in
     - One bit from another domain, straight from a flop there.
   * - ``data_out``
     - out
     - The bit after ``STAGES`` flops (default 2).

- The flops are ``stage_q[0]`` to ``stage_q[STAGES-1]``, without reset. Each stage but the last feeds only the
  next one. Instances are named ``u_sync_*``, so constraints find the first stages as
  ``*u_sync_*.stage_q[0]*``.
- The FIFO has 13 of them at depth 8: ``g_write_pointer[i].u_sync_write_pointer`` and
  ``g_read_pointer[i].u_sync_read_pointer`` for the pointer bits, and ``u_sync_write_request``,
  ``u_sync_write_acknowledge``, ``u_sync_read_request``, ``u_sync_read_acknowledge`` and ``u_sync_write_busy``
  for the handshake.
- The kit's flops have an inverted output only, so after synthesis a single inverter stands between each source
  flop and its first stage.

``lodm_reset_sync`` (``clock``, ``reset_in_n``, ``reset_out_n``) asserts its output at once and releases it
through two flops of its clock. It holds the only flops with an asynchronous reset, because the kit's scan flops
have none. The kit has no plain asynchronous-reset flop (``ASYNC_DFFHx1``) in its library, so synthesis maps
both stages to ``DFFASRHQNx1_ASAP7_75t_L`` with the set input tied high. Synchronizers and reset synchronizers
stay off the scan chains.

Clock gate
----------

``lodm_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clock``) is the kit's ``ICGx1_ASAP7_75t_R``
(pins ``CLK``, ``ENA``, ``SE``, ``GCLK``). ``test_enable`` takes ``scan_en``, so every gated flop shifts in scan.
Simulations read the kit's cell model from its own place at run time; both simulators accept it, and one of them
skips its specify blocks.

The FIFO entries are clock-gated, rather than giving each flop a load-enable multiplexer, because synthesis of the FIFO at
depth 8 and a width of 162 gave less than half the cells that way. The second row is a one-off run of a copy of
the RTL with load enables and the same settings as ``fifo-synth``; that copy is not kept.

.. list-table::
   :header-rows: 1

   * - Entry write
     - Cells
     - Registers
     - Area (um2)
   * - clock gate per entry (chosen)
     - 2140
     - 1350
     - 497.4
   * - load-enable multiplexer
     - 4736
     - 1350
     - 703.7

The per-slot state of the slice is gated the same way: one gate per slot for the expected Cm of the JC decode,
and two per slot for the MSI candidate and the accepted value, 60 in all. Each opens for the one cycle of a write,
at most once a frame. A one-off synthesis of the partition with load-enable multiplexers on these registers
instead (a copy of the RTL, not kept, before the JC state select got its own register) gave 8,316 cells and
1,674 um2 with scan flops, against 6,696 cells and 1,548 um2 with the gates.

Note that the kit's cell model of the gate is slow in the two-state simulator. With the same RTL and testbench,
the twelve bench runs took 163 s with it and 43 s with a plain latch-and-AND model of the cell, all passing in
both (one pass each, on a shared machine).

Memories
--------

``rf_128x64`` and ``rf_32x46`` wrap the kit's two-port macros ``fakeregfile_128x64`` and ``fakeregfile_32x46``
as instance ``u_macro``. The write masks are tied to all ones, because the design writes whole words.

.. list-table::
   :header-rows: 1

   * - Wrapper port
     - Macro pin
   * - ``write_clock``
     - ``wclk``
   * - ``write_enable``
     - ``wen_in``
   * - ``write_address``
     - ``waddr_in``
   * - ``write_data``
     - ``wdata_in``
   * - (all ones)
     - ``wmask_in``
   * - ``read_clock``
     - ``rclk``
   * - ``read_enable``
     - ``ren_in``
   * - ``read_address``
     - ``raddr_in``
   * - ``read_data``
     - ``rdata_out``

- Both clocks are ``clk_core`` in this design. They stay separate inputs, because the read clock will get a
  scheduled offset.
- The kit's own simulation model has other ports, so ``rtl/macros`` holds the project's models with the macro's pin names
  and directions. A write happens at a rising ``wclk`` with ``wen_in`` high. A read happens at a rising ``rclk``
  with ``ren_in`` high, and ``rdata_out`` changes only then. Enables are taken as active high.
- The design forwards a read and a write of the same entry in the same cycle. The models return the inverted
  write data for such a read, so that a testbench sees it. They have no system tasks, so gate-level simulation can
  use them too.
- The macros' timing view is typical only (0.7 V, 25 C), so these figures are estimates: read access 218 ps from
  ``rclk``, setup and hold 50 ps on every input, minimum period 157 ps, the same for both sizes and flat over slew
  and load.

Results
-------

The unit test runs the testbench at every usable depth and at depth 5 in both simulators, three seeds each. The
runs, with their commands, are ``make -f tools/fifo_test.mk fifo-test`` and ``make -f tools/fifo_test.mk
fifo-synth``.

- Each run starts both resets at the minimum length from a random start state (and, in four states, from unknown
  registers), then runs full-rate traffic with twelve resets in mid-traffic (slice alone, core alone, both with a
  random skew, at the minimum length and longer), a slow reader that fills the FIFO and raises the overflow flag,
  a slice reset that clears it, more full-rate traffic and a drain.
- It checks that no word is lost, repeated, reordered or corrupted outside a handshake, that no word is offered
  or taken during one, that both pointers are at the first code when each side leaves a handshake, every Gray step
  as above, the done pulse and the handshake bounds, and that no control output is unknown.
- The slice clock runs up to 0.3% off its nominal period, so the phase between the clocks sweeps every value.

.. list-table::
   :header-rows: 1

   * - Depth
     - Runs
     - Result
     - Most entries in use seen by the writer
   * - 5
     - 9
     - word dropped at full rate in every run (expected)
     - 5 of 5
   * - 8, 10, 12, 14, 16
     - 9 each
     - pass
     - 5

Synthesis of the FIFO alone at depth 8 and width 162, with the project's libraries at the slow corner (LVT first,
RVT barred but for the instantiated clock gates), gave 2140 cells, 1350 of them registers, 497.4 um2. Its latest
path runs from the read address register through the 8-way output multiplexer to ``pop_data`` (493 ps, with 300 ps
left for the reader behind the port, 8 ps spare by the layout estimate), and the longest path between registers
runs from the read address to ``pop_valid``'s register (552 ps, 292 ps spare at 888.9 ps). The read address
register drives 125 loads there, which placement will buffer. The write side has more slack.
