Engine order by least lag against the first engine (runs Z1 to Z6)
===================================================================

Three cases of the scheduler of commit f466e79 lost data within the stated figures, all with every client at
Cm 952, the four slices at one word per slice clock and every ready high for 2.2 multiframes before the stalls:

- Map single25 (ports 0 to 2 of 25 slots), slices aligned, three 100-cycle stalls of port 2 25 us apart. The first
  stall took engine 2 to 115 words and made it urgent, and engine 1, which it pushed back to 51 words, turned urgent
  after it and moved in front of it. Engine 2 never got back to 20 words, so it stayed urgent and second in the
  order at 55 to 76 words, and the second or third stall overran port 2.
- Map single0 (ports 0, 2 and 3 of 25 slots), slices aligned, a 100-cycle stall of port 0 and one of port 2 30 us
  later. While engine 2 caught up it pushed engines 3 and 0 back to 50 and 59 words; they turned urgent after it,
  moved in front of it, and engine 2 climbed again to the overrun at 134 words.
- Map lead2 (ports 0 to 2 of 25 slots), slice 2 three rounds ahead, 40-cycle stalls of ports 0, 1 and 2 in turn
  25 us apart, three turns. The stall of port 0 left engine 1 at 26 to 47 words for good, a round behind its
  settled 5 to 26. Its lag fell to 26 once a round, below the urgent threshold of 30, so it never moved, and with
  the 60 words of skew a 40-cycle stall of port 1 reached the overrun.

The cause is one: only a rising urgent flag moved an engine, against a fixed threshold. An urgent engine could be
left behind engines that turned urgent after it, and an engine a round behind its place whose lag dipped below the
threshold once a round was never moved. The order now compares every engine's floor, its least lag over 32 cycles,
with the first engine's floor and moves an engine more than 20 words further behind to the front (specification,
Scheduler), so no engine stays more than the margin behind the first one for longer than a few floor periods.

Probe of orders (Z1)
--------------------

A probe testbench outside the repository (not committed) around the design's testbench ran the three cases at
seeds 1 to 4, and two turns of single stalls on each 25-slot port in turn, 25 us apart, on 48 three-port maps
from the model's generator (the sweep's maps S00 to S23 and 24 more, N00 to N23): 100-cycle stalls with aligned
slices, and 40-cycle stalls with one slice (the map's number modulo 4) 60 words ahead. Each cell gives the runs
that overran. Rows with fewer than 48 maps are runs stopped early, once they were seen to be worse than the
chosen order.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Order
     - single25, port 2
     - single25, port 0
     - single0
     - lead2
     - aligned, 100
     - skewed, 40
   * - kept order, urgent at 30 words moved to the front (commit f466e79)
     - 3 of 4
     - 4 of 4
     - 0 of 4
     - 4 of 4
     - 10 of 48
     - 2 of 48
   * - three lag levels (22, 50 and 78 words), an engine that rises goes behind its level
     - 0 of 4
     - 0 of 4
     - 0 of 4
     - 4 of 4
     - not run
     - not run
   * - floor more than 20 words beyond the first engine's moves to the front (design)
     - 0 of 4
     - 0 of 4
     - 0 of 4
     - 0 of 4
     - 0 of 48
     - 6 of 48
   * - the same with margins of 16, 18 and 22 words
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4 of 24, 3 of 22, 8 of 42
   * - margin 22, and at once when the lag is 48 words beyond the first floor
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6 of 30
   * - margin 20 or 24, no move for 32 or 16 floors after a move
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13 of 43, 11 of 43
   * - floors over 64 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18 of 30
   * - neighbours swap at margins of 12, 16 and 20 words (16 case runs each)
     - 0, 0, 0 of 4
     - 0, 0, 0 of 4
     - 0, 0, 0 of 4
     - 0, 1, 3 of 4
     - not run
     - 5, 10, 12 of 27
   * - the engine that moves swaps places with the first
     - 0 of 4
     - 0 of 4
     - 4 of 4
     - 0 of 4
     - not run
     - 12 of 48

The design's row was run again on the RTL of commit ee24be1, with the same outcome: no overrun in the case runs
and the aligned maps, where the worst lag behind the slowest slice was 128 words against 134, and 6 of the 48
skewed maps overran (S06, S10, S11, S21, N03 and N19), where the passing runs reached 74 words, the point at which
the skew of 60 words makes the lead to the leading slice 134.

With the lag levels every engine churned between levels 0 and 1 after the first stall of lead2 (lags up to 55
words, the order changing every few rounds) until a 40-cycle stall overran. With the design the order moves at
each stall and settles again within about 5 us, to the order it had or to one with the same floors, for example
on lead2 at seed 3 (least and greatest lag per engine over 5 us):

.. code-block:: text

   before the first stall    1- 21   5- 26  14- 35   order 0 1 2
   stall of port 0           1- 69   1- 46   2- 55   order 0 1 2, 2 0 1, 1 2 0, 0 1 2
   5 us later                1- 29   5- 36  14- 43   order 0 1 2
   after the stall of port 1 1- 21  15- 36  10- 31   order 0 2 1

In the skewed runs of the design that overran, two faults showed. On S06 and S10 the engine last in the order
settled with a floor 21 to 26 words above the first engine's at the start, over the margin, so the order turned
without end and the lags reached 67 words before any stall. On S21 and the others the order moved a second engine
to the front while the stalled one was catching up, the engine second in the order fell to third, and there it
lost grants to both and went from 17 to 57 words in 0.3 us. With a slice 60 words ahead an overrun comes at 74
words behind the slowest slice, and a 40-cycle stall of the engine last in the order already takes it to about
70, so these runs have a margin of a few words at most. The kept order of commit f466e79 overran 2 of the 48
skewed maps (S10 and S18). No order that we tried passes every one of the 96 runs, and the skewed maps that
overrun stay open.

Testbench (Z3)
--------------

The design's testbench holds the three cases as steps of its ready run (``restall`` on map single25 and
``stallpair`` on map single0) and its r2 run (``skewturns`` on map lead2). Each step starts from a core reset
alone, keeps every ready high for 2.2 multiframes once the slices are in multiframe, and draws each stall's phase
over a round from the run's seed. ``make test-seed-sweep SEED_SWEEP_SEEDS=16`` runs both runs at seeds 1 to 16
and judges each step:

.. list-table::
   :header-rows: 1

   * - Step
     - RTL of commit f466e79
     - Mended RTL
   * - ``restall``
     - failed at 16 of 16 seeds (second stall 3, third 13)
     - passed at 16 of 16
   * - ``stallpair``
     - failed at 14 of 16, 2.3 to 2.4 us after the stall of port 2
     - passed at 16 of 16
   * - ``skewturns``
     - failed at 14 of 16 (second stall of port 0: 9, first stall of port 1: 5)
     - passed at 16 of 16

On the mended RTL one run of the sweep failed outside the three steps: at seed 12 the r2 run's step on map
skew25 (slice 2 three rounds ahead, one 40-cycle stall of port 0) overran port 1 2.8 us after the stall.

.. code-block:: text

   ERROR 177145.0 ns: apb_irq rose: an overrun cause is set, 2823 ns after the stall of port 0 ended
   ERROR 182825.0 ns: skew25, 8 frames after the stall of port 0: OVERRUN_COUNT[1] = 1, no overrun expected

That step passed at seeds 1 to 16 on the RTL of commit f466e79, so on this map the mended order is weaker at one
phase of sixteen. The probe of Z1 ran the same map from its own start at seeds 1 to 24, and all passed. The
bench's r2 run uses seed 1, which passes; seed 12 stays a listed miss.

Model (Z2)
----------

The model's sweep with the mended order, against the former one, is in ``runs/model_sweep.rst`` (Z2). It passed
every group but one run of the single stalls a multiframe apart (map S10 with a slice 3 rounds ahead, as in the
RTL probe). Its tests (``python3 -m unittest discover -s tests/model``) pass.

Layouts (Z4)
------------

``make final-top NUM_CORES=4`` (``GRADE=g1200``, ``VARIANT=compact`` and ``VARIANT=lp`` with 3 threads) at commit
4e674d2 (RTL of commit ee24be1), from partitions built on this machine at commit f466e79. The partitions'
synthesis at the new commit gave the same netlist byte for byte, so their layouts stand. Synthesis of the base
top gives 8,955.9 um2 of the top's own cells (10,168.8 um2 with every flop counted as a scan flop), the
scheduler 1,461.4 um2, against 8,929.1 and 1,424.2 at commit f7b8321. The routed and extracted tops, by the
flow's own timing:

.. list-table::
   :header-rows: 1

   * - Top
     - ``clk_core`` setup SS / hold FF, ps
     - Slice clocks' worst hold FF, ps
     - Cells, hold cells
     - Placed utilization (own check)
   * - base grade
     - +21.8 / +8.1
     - +5.0
     - 76,403, 3,531
     - 60.97%, window 49% to 60% (pending)
   * - g1200 (833.3 ps)
     - +21.2 / +9.8
     - +6.5
     - 76,912, 5,038
     - 60.75% (pending)
   * - compact (die 37,895.3 um2)
     - +43.1 / +6.0
     - +17.4
     - 76,273, 5,894
     - 67.56%, window 57% to 68%
   * - low-power
     - +21.5 / +8.2
     - +20.2
     - 77,424, 5,617
     - 67.88%

The compact and low-power tops share the outline of 9,960 um2 of own cells, whose feed points differ from those
committed for the released compact outline; ``make bumps-top VARIANT=lp`` wrote them from the routed top, and
commit c1bcfc8 commits them. ECO 1 (``make eco-top``) ran on the grade's top (79 nets with a shape in the
corridor, routed with no violation) and stopped on the base grade's top at its own length rule:

.. code-block:: text

   eco: net net19644 grew from 35.8 to 46.7 um
   Error: reroute.tcl, 110 eco: 1 nets routed the long way round

The net drives four cells of the crossbar on both sides of the corridor. The rule (more than 10 um and 25%
longer) was kept, so the base grade's ECO 1 is not built on the mended top.

Sign-off (Z5)
-------------

In clones at commit c1bcfc8 over the layouts of Z4, each partition first (its run beside the top's, where the top's
levels and power checks read it), then each top's figures with ``--record``, then the top at the release bars:

.. code-block:: text

   signoff run signoff/lodm_slice.toml --release -j 4 --out build/signoff/lodm_slice
   signoff run signoff/lodm_top.toml --record --only size,placement,routing,power,slack,corners,parasitics,bench,exceptions,sdc,constrained -j 6 --out build/signoff/lodm_top
   signoff run signoff/lodm_top.toml --release -j 6 --out build/signoff/lodm_top_release

and the same for ``lodm_slice_g1200`` and ``lodm_top_g1200`` in ``build/g1200``, the compact and low-power
partitions at the release bars with 3 threads, and whole ``--record`` runs of the compact and low-power tops
and of the grade's ECO 1 (``lodm_top_g1200_eco1``). Four top runs side by side left the machine's 48 GB short:
the compact top's run was stopped twice and the low-power top's twice when less than 2 GB was left, and the
low-power top's third run was stopped unfinished, with 9 checks passed, to leave the machine to the others.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold, ps
     - Power, drop
     - Mutants, control
   * - ``lodm_slice``, ``lodm_slice_g1200``, ``lodm_slice_compact``, ``lodm_slice_lp``
     - SIGNOFF PASS at the release bars, 28 checks each
     - equal to the earlier layouts' (base +115.0 / +7.3, g1200 +80.7 / +6.5)
     - 2.18 and 2.32 mW (base, g1200)
     - 
   * - ``lodm_top``
     - SIGNOFF PASS at the release bars, 30 checks
     - +30.7 / +5.3
     - 182.1 mW, 1.67%
     - 29 of 30, 17 of 20
   * - ``lodm_top_g1200``
     - SIGNOFF PASS at the release bars, 30 checks
     - +29.6 / +5.9
     - 195.4 mW, 1.71%
     - 29 of 30, 18 of 20
   * - ``lodm_top_compact``
     - not signed off: two whole ``--record`` runs stopped when the machine ran short of memory
     - 
     - 
     - 
   * - ``lodm_top_lp``
     - not signed off: the third whole ``--record`` run stopped unfinished, 9 checks passed, none failed
     - 
     - 
     - 
   * - ``lodm_top_g1200_eco1``
     - not signed off: the whole ``--record`` run stopped unfinished, 22 checks passed (frozen among them), none
       failed
     - 
     - 
     - 

The base grade's and the grade's tops read 446.2 and 446.4 Gb/s in the workload, lines 99.3% and 99.4% and
branches 98.8% and 98.9% covered, port skew 24.3 and 22.6 ps, no DRC violation. The record runs moved the tops'
figures in ``runs/signoff.csv`` (the base grade's setup slack +30.7 ps against +30.3, its power 182.1 against
180.7 mW, synthesized cells 54,754 against 50,321); the release runs' record checks then passed.

Own checks (Z6)
---------------

``make offset-table-top own-checks`` (and ``GRADE=g1200``) on the layouts of Z4, over the sign-off runs of Z5.
Every check passed but the top's utilization, which stays pending (``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - Check
     - Base grade
     - g1200
   * - Scan shift, chains
     - 3 partition, 17 top
     - 3 partition, 17 top
   * - Four-state run, control samples known after reset
     - 349,610 of 349,610
     - 349,610 of 349,610
   * - Hold buffers, partition / top
     - 1.91% / 2.02%
     - 2.63% / 2.80%
   * - SLVT cells, partition / top
     - 0.16% / 1.59%
     - 3.23% / 3.65%
   * - Flat timing ``clk_core``, setup SS / hold FF
     - +30.5 / +7.2 ps
     - +29.2 / +9.6 ps
   * - ``clk_core`` insertion, skew net of offsets
     - 359.7 ps, 61.4 ps
     - 362.8 ps, 56.3 ps
   * - IR drop at the specification's macro power, VDD / VSS
     - 1.057% / 0.937%
     - 1.101% / 1.094%
   * - Placed utilization of the top
     - 60.97% (window 49% to 60%)
     - 60.75%
