Scheduler order and rounds read as written (runs Y1 to Y6)
===========================================================

Two cases of the scheduler of commit f812882 still lost data within the stated figures. After a single 100-cycle
stall of port 1 on map trade (ports 1 to 3 of 25 slots) engines 1 and 3 traded the promotion at leads of up to 4
and 5 and never settled, so a second single stall of port 3 three multiframes later overran it. With one slice 3
rounds ahead every engine is at a lead of 3 or more to that slice, so every engine was urgent all the time; the
engines outside the promotion ran at leads of up to 5, and a 40-cycle stall of port 0 on map skew25 overran
port 1, whose ready stayed high.

Both come from one cause. With three ports of 25 slots, in fixed order the later engines settle a round behind
the others, on the other bank of each slice, at a lag of 40 to 50 words behind their slowest slice, and a stall
pushes engines there that were not before. From there a 100-cycle stall (about 78 words) or a 40-cycle stall
with a slice 3 rounds ahead (31 words and 60 of skew) reaches the overrun at 134 words.

Probe of schedulers (Y1)
------------------------

The core model reproduces both cases: with the promoted scheduler map trade overran port 3 after the second
stall on 5 of 8 start phases and map skew25 reached 120 words. A probe outside ``sweep.py`` (not in the
repository) ran variants of the model's scheduler on 34 to 100 random three-port maps (three ports of 25 slots,
clients of 4 to 25 slots, Cm 952) in four kinds of run: A, a 100-cycle stall on each 25-slot port in turn,
27,000 cycles apart, aligned slices; E, the same with 40-cycle stalls and one slice 3 rounds ahead; B, as E
with the stalls 6,000 cycles apart; and ready high with and without the skew. Overruns, runs overrun of runs:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Scheduler
     - A
     - E or B
     - Note
   * - promoted engine (commit f812882)
     - 8 of 34
     - B 4 of 34, E 2 of 100
     - the two cases above
   * - promotion on the lag to the slowest slice
     - 7 of 34
     - B 14 of 34
     - late promotion under skew
   * - classes of lead, engine order within a class
     - 1 to 6 of 34
     - B 8 to 16 of 34
     -
   * - kept order, moved to the front at a lag of 55 words
     - 0 of 34
     - B 2 of 34
     - an engine settled just below 55 words and overran its own stall
   * - kept order, moved to the front on a lag held above 30 words, whole rounds
     - 5 of 100
     - E 2 of 100
     -
   * - promoted engine, rounds read as written
     - 8 of 34
     - B 1 of 34
     -
   * - kept order on a lag held above 30 words, rounds read as written
     - 0 of 234
     - E 0 of 234, B 0 of 200
     - chosen; worst 106 words in A, 129 in E and B
   * - maximum matching of the candidates each cycle
     - 5 of 100
     - B 1 of 100
     - a wider pick loop, not taken
   * - any of the first 8 requests (reorder in the output buffer)
     - 0 of 100
     - B 1 of 100
     - words wait for older ones: pick to port 10 to 12 cycles
   * - banks split by slot parity instead of round parity, any of 8 requests
     - 0 of 34
     - B 0 of 34
     - against the buffer's even and odd rounds per slice

The reorder of the output buffer would break the limit of 7 cycles from pick to port, and the slot-parity split
the bank organization that the requirements set, so neither was taken. Reading a round as it is written takes
nearly a round from every engine's lag (ready high, on the 34 maps of the first seed, the engines stayed within
33 words of their slowest slice, against 57 with whole rounds and the same order), and the order in which an engine that stays behind for a round moves to the front brings every engine
back after a stall. The chosen thresholds: 30 words, which a lag falls below once a round at least while the
engine keeps up, held for 32 cycles, a round and more, and cleared at 20.

Sweep (Y2)
----------

``python3 model/sweep.py --workers 12 --schedulers 'promoted, late overrun;moved to front, words as written'``
at commit 8d12301, 695 runs in 426 s on 12 processes, and again with the model of commit 6ac8826 (a squelched
client's words dropped), 3,214 s on 4 processes, with the same tables (``runs/model_sweep.rst``):

.. list-table::
   :header-rows: 1

   * - Group
     - Promoted engine
     - Kept order, rounds read as written
   * - ready high, 81 maps
     - no overrun, lead 4, lag 2
     - no overrun, lead 3, lag 2
   * - stalls at every phase of a round: 100 cycles (60 runs), 40 cycles with a slice 3 rounds ahead (12)
     - no overrun, 128 and 120 words
     - no overrun, 106 and 118 words
   * - single stalls a multiframe apart, 100 cycles aligned (26 runs), 40 cycles with a slice 3 rounds ahead (26)
     - 6 and 4 runs overran (S00, S01, S02, S06, S09, S22)
     - no overrun, 115 and 126 words
   * - ready duty, skew up to 4 rounds, 26 slots at one word per slice clock
     - as before
     - 0.97 passes and 0.965 overruns at 25 slots; 4 rounds pass; 26 slots overrun port 1

No run read an overwritten or unwritten word, and pick to port stayed at 3 cycles with ready high.

At the grade's core clock (Y3, ``--core-ns 0.8333``, model of commit 8d12301, 396 runs in 417 s on 6 processes;
no slice of the sweep stops, so the later change of the model is not reached) every group passed with
the stalls kept as times (107 and 43 cycles): worst 103 and 116 words at every phase of a round, 103 and 121
for the stalls a multiframe apart, and a port of 26 slots at one word per slice clock did not overrun.

RTL checks (Y4)
---------------

The design's testbench holds both cases: its ready run ends with map trade and the two stalls 60 us apart, its
r2 run with map skew25, slice 2 three rounds ahead and the 40-cycle stall of port 0, each stall at a phase drawn
over a round. On the RTL before the mend (commit 391a4d7) both fail at seeds 1 to 6:

.. code-block:: text

   ready: ERROR 267475.0 ns: apb_irq rose: an overrun cause is set, 50 ns after the stall of port 3 ended
          ERROR 275695.0 ns: trade, 8 frames after the stall of port 3: OVERRUN_COUNT[3] = 1, no overrun expected
   r2:    ERROR 182825.0 ns: skew25, 8 frames after the stall of port 0: OVERRUN_COUNT[1] = 1, no overrun expected
          ERROR 183065.0 ns: skew25, 8 frames after the stall of port 0: clients not delivering: 33 (last word 7781 ns ago)

A sweep of the stall phases outside the testbench (not committed) failed skew25 at 46 of 46 phases and trade at
52 of 52 phase pairs on that RTL, and passed all 98 on the mended RTL of commit 8d12301, as did both runs at
seeds 1 to 6. On the RTL of commit f7b8321 all twelve runs pass at seed 1 with the base, grade and low-power
design files, and so do the stress and scheduler testbenches (``make test-stress``) and the model's tests. The
ready run now simulates 276 us and the r2 run 183 us (163 and 133 before).

Three faults of the first RTL of the mend were found by the testbench and mended before any layout:

- The overflow, resets, jcstep and msi runs received words of a round 8 earlier: the scheduler judged a word
  of a slice that was no longer live, or that had skipped slots after a FIFO overflow, by its current round
  and write position. The round is now kept while the slice is not live and moves on with writes in order only,
  and a write out of order freezes what was written until the slice turns live again.
- Dropping every word of a slice that was not live lost words that it had written (resets run).
- Dropping only the words that a stopped slice did not write left a gap before the client's later words on
  other slices (the model's loss-of-frame test). A squelched client's words are now all dropped.

Synthesis of the base top (``make synth-top``) gives 9,035.9 um2 of the top's own cells at commit 4ccf86d
against 8,409.6 before the mend (scheduler 1,522.5 against 1,099.5 um2, 482 flops more; each engine 43 um2 and 87
flops more). On the compact outline of release 1.3 its cells started at 66.7% of the area left to logic, against
the floorplan check's 64%, so commit f7b8321 replaced the per-client drop flags (256 flops) by the engines'
release state: 8,929.1 um2 (scheduler 1,424.2), 10,139.0 um2 with every flop counted as a scan flop, and
10,184.9 um2 so counted in the low-power derivative. The compact and low-power
outline now takes 9,960 um2 of own cells (commit fbff0ce), where they start at 62.9% and 63.5%.

Layouts (Y5)
------------

``make final-top NUM_CORES=4`` (``GRADE=g1200``, ``VARIANT=compact`` and ``VARIANT=lp`` with 3 threads) at commit
f4ff2f8 over the build folders of run X6. Every partition kept its final DEF file from X6, since the partition's
synthesis gave the same netlist. The tops, routed and extracted, by the flow's own timing:

.. list-table::
   :header-rows: 1

   * - Top
     - ``clk_core`` setup SS / hold FF, ps
     - Slice clocks' worst hold FF, ps
     - Antenna violations
   * - base grade
     - +23.0 / +9.9
     - +10.1
     - 0
   * - g1200 (833.3 ps)
     - +20.9 / +9.8
     - +5.6
     - 0
   * - compact (die 37,895.3 um2)
     - +39.8 / +9.0
     - +17.6
     - 0
   * - low-power
     - +18.4 / +9.6
     - +21.6
     - 0

Sign-off (Y6)
-------------

``signoff run signoff/lodm_top.toml --record -j 4`` and the same for ``signoff/lodm_top_g1200.toml``, each in the
folder that ``make signoff`` uses and beside the partition's sign-off of X7, on the routed tops of commit
f4ff2f8, started together with the compact and low-power layouts and CI's dry run on the machine. When this
record was written, 80 and 88 minutes in, neither run had finished: the base top had passed 24 checks (lock, size, structure, design, placement, lvs, equiv, grid, crossings, electrical, parasitics, slack, corners, rtl, coverage, power, bench, exceptions, clocks, constrained, sdc, macros, ir and routing), the grade's top 25 (the same and gatesim), and no check had failed. The mutant, DRC and
record checks and the verdicts had not come out, so ``runs/signoff.csv`` keeps the records of X7 and no figure of
these runs is claimed here.

Own checks on the same layouts (``make own-NAME``): hold buffers 2.05% and 3.24% of the top's cell area (base,
g1200), SLVT 2.46% and 4.21% of the cells, ``clk_core`` insertion 358.6 and 379.7 ps with a skew of 51.8 and 74.4
ps net of offsets, all within their targets; placed utilization 60.68% and 60.28% of the own area, over the
window of 49% to 60% (pending, ``signoff/pending``), and 67.19% (compact) and 67.66% (low-power) within 57% to
68%. The scan, four-state, flat timing and IR own checks, which read the sign-off's netlists and power, were not
run on these layouts.

