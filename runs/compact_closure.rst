Compact derivative: closure to sign-off
=======================================

From the first routed compact top (Q2, ``runs/compact_baseline.rst``) to the recorded sign-off run Q3. Every run
is ``make ... VARIANT=compact NUM_CORES=8`` in ``build/compact``; the sign-off command ran with ``-j 12`` unless
named otherwise.

Q2: the first routed top
------------------------

Q2 (commit 86e0793) routed with 0 DRC markers after detailed routing; on the flow's extraction ``clk_core`` kept
+28.6 ps of setup at SS and +9.0 ps of hold at FF, but one slice input missed hold at FF:

::

    clk_sl0    hold   fast         -4.2         -4.2        1
    sl0_data[51] -> max_length18690 (BUFx2) -> rebuffer20137 (BUFx12f) -> input1520 (BUFx12f)
      -> hold21591 (BUFx4) -> u_slice0/in_data[51]: arrival 70.3 ps, required 74.5 ps (the partition view's
      hold time 48.3 ps, clock 18.2 ps, uncertainty 8 ps)

The sign-off command, run on Q2 without recording (``signoff run signoff/lodm_top_compact.toml -j 12``), passed
every check but ``slack``, with the same endpoint in all six hold views::

    fail hold/func/SS: -0.006784 ns (at least 0), sl0_data[51] to u_slice0/in_data[51]; 1 of 35003 endpoints miss
    fail hold/func/FF: -0.003395 ns (at least 0), sl0_data[51] to u_slice0/in_data[51]; 1 of 35003 endpoints miss

Cause: on global routes the same path had +17.9 ps of hold at FF, above the flow's 10 ps hold margin, so the
repair after global routing left it; detailed routing took 22 ps from it. The slice inputs are driven by large
buffers over short wires, whose delay the global-route estimate overstates. Every slice clock lost hold from
global to detailed routing: ``clk_sl0`` to ``clk_sl3`` had +17.9, +17.9, +18.5 and +16.0 ps at FF on global
routes and routed at -4.2, +5.0, +3.5 and +5.1 ps (11 to 22 ps lost).

Fix (commit 70b2e1a): the repair after global routing repairs hold once more with the slice clocks' hold
uncertainty raised by 15 ps (``TOP_SLICE_INPUT_HOLD_MARGIN_PS``), then reads the constraints again. At the top the
slice clocks time only the paths to and from the partitions' slice-clock pins, so nothing else is touched. On
global routes the slice clocks then kept +33.2 to +33.5 ps at FF, and routed +12.3, +18.0, +21.5 and +6.5 ps
(``clk_sl0`` to ``clk_sl3``); ``clk_core`` routed at +30.8 ps setup and +9.0 ps hold.

Recording
---------

- The first recorded run (commit 70b2e1a, ``make signoff VARIANT=compact SIGNOFF_RUN_FLAGS='--record -j 12'``)
  signed off and recorded the partition (SIGNOFF PASS ``lodm_slice_compact``, 27 checks). The top's run stopped
  at ``ir``: the feed points came from the shared top settings, which held the base grade's bump points
  (``power.sources: ['M9', 17.08, 202.08] lies on no wire of VDD``). It was stopped there.
- Fix (commit aa40b14): the feed points stand in a file for each outline; the base grade's four configurations
  include theirs, the compact top includes the points that the bump script writes from its routed layout, and
  its bump step fails when the two differ.
- The next run of the top ran beside a second run of the partition, started at the same time. The top's
  ``levels`` check read the partition's folder while the partition's run was still in it and failed, and its
  power counted the partitions by their Liberty views (171.9 mW). Both runs are kept out of the record's
  figures; the partition's recorded figures are those of its completed run.
- Q3 (commit aa40b14, the same layouts): ``signoff run signoff/lodm_top_compact.toml --record -j 12`` after the
  partition's run had finished, in the folder that ``make signoff`` uses. SIGNOFF PASS ``lodm_top_compact``, 29 checks, with ``levels`` passing
  on the partition's run beside it and power counting each partition copy at its own run's 2.16 mW::

      SIGNOFF PASS lodm_slice_compact: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS lodm_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  The record (``runs/signoff.csv``) holds the partition's completed run and Q3.

Q3's figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - die
     - 2,508.5 um2 (goal 2,560)
     - 37,092 um2 (goal 38,000)
   * - setup at SS / hold at FF, sign-off
     - +122.2 / +8.6 ps
     - +38.1 / +8.7 ps
   * - power, IR drop VDD / VSS (sign-off, register files' Liberty power added)
     - 2.16 mW
     - 180.6 mW, 1.97% / 1.67%
   * - IR at the specification's macro power (own check ``ir_check_lodm_top``)
     - 
     - 1.49% VDD, 1.35% VSS; a partition at most 0.657% (its pins' drop plus its own)
   * - flat timing, ``clk_core`` (own checks, both modes)
     - 
     - setup +37.2 ps at SS, hold +8.7 ps at FF
   * - ``clk_core`` insertion / skew net of offsets; slice clocks (own check)
     - 
     - 354.3 / 64.6 ps; 198.0 to 198.2 ps, skew 10.7 ps
   * - hold buffers, SLVT share (own checks)
     - 2.36%, 0.17%
     - 2.27% (3,910 cells), 1.85%
   * - utilization placed / routed (own check)
     - 71.3% / 74.9%
     - 67.6% / 68.7% of the top's own area, macros counted; 73.8% routed over the area left to logic
   * - scan shift, four-state run (own checks)
     - 3 chains, 3,205 flops
     - 17 chains, 28,770 flops; 349,610 control samples, none unknown
   * - corridor check (own check)
     - 
     - M6 16 of 16 free, M7 16 of 16 free

Offset table from the routed top: 24 register-file clock pins offset (write clocks -60 ps, context read clocks
-30 ps), achieved within 15.7 ps of the intent at SS and 14.8 ps at FF; 16 bank read clocks and all 15,874
``clk_core`` and 88 ``clk_apb`` registers of the top at the mean.

The thinnest figure is the top's VDD drop in sign-off, 1.97% against 2.0%: its worst point lies at (97.6,
133.7) um beside engine 1's context memory, in the band between the even banks and the odd rows, about 20 um
from the nearest VDD bump row and 19 um from the VDD column at 116.6 um. The review had estimated 2.1% for the
stacked floorplan (design review, C1). No attempt was made to improve it.

The corridor check was seen to fail on a compact top built from the same partition and floorplan without the
corridor's obstructions (``make test-corridor-designed VARIANT=compact``, case ``no_obstructions``): M6 2 of 16
free, M7 4 of 16 free.

