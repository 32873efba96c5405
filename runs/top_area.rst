Top area
========

The first trial synthesis of ``lodm_top`` gave 53,800 cells of its own (slices excluded) against the planned
34,000, above even the 1.5 times that sign-off's size check allows (51,000 logic cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
   * - slot-list builder
     - 8,329 (3,753 flops)
     - 5,654 (1,094 flops)
   * - engine, each of four
     - about 4,050 (1,098 flops)
     - about 3,410 (984 flops)
   * - scheduler with four queues
     - 8,619
     - 8,800
   * - JC router
     - 1,057
     - 977
   * - inverters between kept modules
     - 2,423
     - 1,675
   * - total
     - 54,437
     - 48,614

Cause: the slot lists were held twice in flops, once in the builder and once in each engine. Fix: each engine holds
the only copy, and the builder keeps an owner table of the 80 slots and rewrites an engine's list while that engine
waits at a round boundary with its pipeline empty (at most 55 cycles, 28 measured at 25 slots). Queue entries also
dropped their bank and address, which follow from slot and round.

The output buffers (12 entries of 135 bits on each port, about 2,800 cells each) were kept: the model's sweep needs
11 entries (scheduler sweep record). The timing fixes that followed added 1,107 cells (top placement record), for
49,315 in run T2. The top stays above its planned size; the planned 17,000 instances of the requirements and the
bottom-up 25,000 of the plan's review did not count the lists, the queue lookahead and the output buffers at their
derived depth. Nothing was cut or padded.
