Runs
====

One row a run that reached a stage and decided something. WNS and TNS are setup at SS, in ps, per clock
(``clk_core`` first, then the worst slice clock); hold, overflow and DRC are blank until the stage that measures
them has run. Area is standard-cell area with every flop counted as a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 10 8 8 10 10

   * - Run
     - Level
     - Stage
     - WNS core / slice
     - TNS core
     - Hold
     - Overflow
     - DRC
     - Area um2
   * - C1-C4
     - slice
     - detailed placement
     - crossings -134
     - 
     - 
     - 
     - 
     - 1,043
   * - C8
     - slice
     - detailed placement
     - +125.9 / +405.6
     - 0
     - 
     - 
     - 
     - 1,043
   * - D16
     - slice
     - detailed placement
     - +85.3 / +401.0
     - 0
     - 
     - 
     - 
     - 1,607
   * - P7
     - top
     - detailed placement
     - -50.8 / +384.2
     - -178.0
     - 
     - 
     - 
     - 9,148
   * - T0
     - top
     - detailed placement
     - -67.9
     - -218.7
     - 
     - 
     - 
     - 
   * - T1
     - top
     - detailed placement
     - -15.3
     - -93.8
     - 
     - 
     - 
     - 
   * - T2
     - top
     - detailed placement
     - +14.7 / +329.5
     - 0
     - 
     - 
     - 
     - 9,415
   * - B13
     - slice
     - routed, signed off
     - +97.7 / +364.1
     - 0
     - +9.1
     - 0
     - 0
     - 1,754
   * - G3
     - top
     - global route, failed
     - 
     - 
     - 
     - 881
     - 
     - 
   * - G7
     - top
     - global route
     - +15.8
     - 0
     - +10.0
     - 52
     - 
     - 12,108
   * - F2
     - top
     - routed
     - +27.2 / +183.8
     - 0
     - +9.2
     - 0
     - 0
     - 12,118
   * - H1
     - top
     - routed (F2's placement, chains by leaf)
     - +20.9
     - 0
     - +8.3
     - 0
     - 0
     - 11,485
   * - H2
     - top
     - routed (H1 and write clocks 60 ps early)
     - +21.0 / +193.9
     - 0
     - +9.6
     - 0
     - 0
     - 11,384
   * - K1
     - top
     - tree and repair (H2 with the trunk)
     - +14.7
     - 0
     - +10.0
     - 
     - 
     - 11,842
   * - B14
     - slice
     - routed, signed off (changed partition)
     - +99.4 / +303.6
     - 0
     - +7.3
     - 0
     - 0
     - 1,698
   * - F4
     - top
     - detailed route, failed (pins on M5 tracks)
     - 
     - 
     - 
     - 
     - 1,924
     - 
   * - F7
     - top
     - routed, sign-off failed (scan-enable slew)
     - +34.5
     - 0
     - +10.2
     - 0
     - 0
     - 11,436
   * - F10
     - top
     - routed, signed off
     - +35.0 / +169.5
     - 0
     - +9.9
     - 0
     - 0
     - 11,443
   * - R1
     - both
     - release run, refused (record flag)
     - 
     - 
     - 
     - 
     - 
     - 
   * - R2
     - both
     - release run, signed off
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R3
     - both
     - release run, signed off (offset table without its FF intent)
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R4
     - both
     - release run, signed off (before the bench's checks for surviving mutants)
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R5
     - both
     - release 1.0, signed off
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R6
     - both
     - release 1.0.1, signed off, the layouts of R5
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - A1
     - both
     - R5's layout timed at 833.3 ps (speed grade g1200), nothing rebuilt
     - -18.9 top (OpenROAD on sign-off's export -11.6), partition +46.8 (+61.5)
     - -707.0 (-112.3)
     - +9.9 top, +7.5 partition
     - 
     - 
     - 11,443 top, 1,698 partition
   * - N1
     - both
     - grade g1200 routed, sign-off: partition pass, top failed on ``ir`` (outline moved off the supply points)
     - sign-off setup: top +36.6, partition +78.5
     - 0
     - +5.8 top, +8.8 partition
     - 0
     - 0
     - 11,553 top, 1,710 partition
   * - N2
     - top
     - grade g1200 routed, offsets attached again only beyond 15 ps
     - flow +23.6
     - 0
     - +7.7
     - 0
     - 
     - 
   * - N3
     - both
     - grade g1200 routed on the base grade's outlines, signed off (``--record``)
     - sign-off setup: top +49.9, partition +80.7
     - 0
     - +3.3 top, +6.5 partition
     - 0
     - 0
     - 11,436 top, 1,708 partition
   * - R7
     - both
     - release 1.0 rebuilt after the grade's changes, signed off, the layouts of R5
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R8
     - both
     - first release run of 1.1 (g1200), release bars failed on mutants alone
     - sign-off setup: top +49.9, partition +80.7
     - 0
     - +3.3 top, +6.5 partition
     - 0
     - 0
     - 11,436 top, 1,708 partition
   * - R9
     - both
     - release 1.1 (g1200), signed off at the release bars, the layouts of N3
     - sign-off setup: top +49.9, partition +80.7
     - 0
     - +3.3 top, +6.5 partition
     - 0
     - 0
     - 11,436 top, 1,708 partition
   * - E0
     - top
     - ECO 1 on both released tops, flow extraction only; the router took g1200's clock-gate nets for signals
     - 
     - 
     - flow +7.3 g1200 (released +9.2)
     - 0
     - 0
     - unchanged
   * - E1
     - top
     - ECO 1, base grade, signed off against the released layout (``[frozen]``), 46 nets rerouted
     - sign-off setup: top +41.3
     - 0
     - +3.4
     - 0
     - 0
     - 11,443 (no cell changed)
   * - E2
     - top
     - ECO 1, g1200, signed off against the released layout (``[frozen]``), 49 nets rerouted
     - sign-off setup: top +50.6
     - 0
     - +3.3
     - 0
     - 0
     - 11,436 (no cell changed)
   * - R10
     - both
     - release 1.2, base grade: released layouts of R6 and ECO 1's layout of E1, all three signed off at the release bars
     - sign-off setup: top +42.3, ECO +41.3, partition +115.0
     - 0
     - +3.4 top and ECO, +7.3 partition
     - 0
     - 0
     - 11,443 top, 1,698 partition
   * - R11
     - both
     - first release run of 1.2 (g1200), the ECO's sign-off killed for memory beside R10
     - sign-off setup: top +49.9, partition +80.7
     - 0
     - +3.3 top, +6.5 partition
     - 0
     - 0
     - 11,436 top, 1,708 partition
   * - R12
     - both
     - release 1.2, g1200: released layouts of R9 and ECO 1's layout of E2, all three signed off at the release bars
     - sign-off setup: top +49.9, ECO +50.6, partition +80.7
     - 0
     - +3.3 top and ECO, +6.5 partition
     - 0
     - 0
     - 11,436 top, 1,708 partition
   * - Q0
     - slice
     - compact partition, floorplan to GDS (68%, density 0.74)
     - flow, routed: +104.9 / +317.4
     - 0
     - +9.0
     - 
     - 0
     - 1,706
   * - Q1
     - top
     - compact top, odd banks stacked, global route
     - placed -16.0; global route +34.2
     - -58.6 placed
     - +10.2
     - 1,705
     - 
     - 
   * - Q2
     - top
     - compact top, odd banks in rows, routed; sign-off tried without recording
     - placed -43.7; global route +24.4; routed +28.6
     - -53.4 placed
     - -4.2 slice input (``clk_sl0``)
     - 135
     - 0
     - 11,337 top
   * - Q3
     - both
     - compact derivative recorded: partition and top signed off (``--record``), own checks and offset table
     - sign-off setup: top +38.1, partition +122.2
     - 0
     - +8.7 top, +8.6 partition
     - 135
     - 0
     - 11,355 top, 1,706 partition
   * - R13
     - both
     - release 1.3, compact derivative: rebuilt to Q3's layouts and signed off at the release bars
     - sign-off setup: top +38.1, partition +122.2
     - 0
     - +8.7 top, +8.6 partition
     - 135
     - 0
     - 11,355 top, 1,706 partition
   * - R14
     - both
     - release 1.3, base grade's make signoff: R6's and E1's layouts rebuilt and signed off at the release bars
     - sign-off setup: top +42.3, partition +115.0
     - 0
     - +3.4 top, +7.3 partition
     - 
     - 0
     - 11,443 top, 1,698 partition
   * - L0
     - both
     - power by class and unit of R13's routed layouts, at the workload and in the traffic window
     - 
     - 
     - 
     - 
     - 
     - 
   * - U0
     - top
     - compact top rebuilt from synthesis with the register-file gates' flow scripts (no define): netlist and DEFs equal R13's
     - 
     - 
     - 
     - 
     - 
     - 
   * - L1
     - both
     - low-power partition routed; top placed, tree, global route with both gate classes
     - partition routed +96.8 / +289.3; top placed +9.4, global route +26.3
     - 0
     - +10.1 top, +9.8 partition
     - 213
     - 0 partition
     - 1,707.6 partition
   * - L2
     - top
     - register-file gates beside their pins; tree and global route
     - global route +36.2
     - 0
     - +10.4
     - 202
     - 
     - 
   * - L3
     - top
     - gated groups sized again after the repair on global routes, three rounds; routed
     - global route +25.4; routed +17.6
     - 0
     - +9.2
     - 202
     - 0
     - 11,499.9
   * - L4
     - top
     - gated groups attached again on placement estimates with a bias; stopped in detailed routing
     - 
     - 
     - 
     - 
     - 
     - 
   * - L5
     - both
     - gated groups tried on the routes; routed; partition and top signed off (``--record``), top failed hold and mutants
     - sign-off setup: top +23.8, partition +114.9
     - 0
     - -1.5 top (21 endpoints), +9.8 partition
     - 202
     - 0
     - 11,500.0 top
   * - L6
     - top
     - tried on the routes at 8 ps in two passes; routed
     - routed +20.9
     - 0
     - -0.9 (15 endpoints)
     - 
     - 0
     - 11,500.1
   * - L7
     - top
     - hold repaired again after the gates move; routed, signed off (``--record``): every check but mutants, own checks, offset table, hand-off
     - sign-off setup +26.4
     - 0
     - +7.3
     - 
     - 0
     - 11,499.6
   * - U1
     - both
     - clean clone of dee45da without the define: base, g1200 and compact netlists synthesized, equal to releases 1.3 and 1.1
     - 
     - 
     - 
     - 
     - 
     - 
   * - V1, V2
     - top
     - function checks of the mended RTL with the stress testbench: ``lodm_top`` mutants 25 of 30, ``lodm_top_lp`` 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
   * - V5, V6
     - top
     - function checks of the RTL with the urgent rank from 3 until 1, with the stress and scheduler testbenches: ``lodm_top`` mutants 29 of 30, ``lodm_top_lp`` 28 of 30 (25 and 22 by the released testbench alone)
     - 
     - 
     - 
     - 
     - 
     - 
   * - V3, V4
     - top
     - stress testbench on the RTL before the mends (10 of 12 runs fail) and on the mended RTL, base and low-power (none fails)
     - 
     - 
     - 
     - 
     - 
     - 
   * - W0
     - top
     - first routed base top of the mended RTL (engines on their own rounds, reset gating), signed off: outline moved, a supply point off the grid
     - sign-off setup +34.6
     - 0
     - +6.7
     - 
     - 0
     - 11,408
   * - W1
     - both
     - base grade's make signoff of the mended RTL (``--record``): drop 2.04% on VDD, 14 register-file clock pins over 60 ps of slew
     - setup +40.2 (flow)
     - 0
     - +9.7
     - 
     - 0
     - 11,555
   * - W2a-W2c
     - top
     - east rows beside the odd banks kept free (drop 1.63%); attach buffers held to 50 ps of slew; every group sized again on the routes (offsets within 10.8 ps)
     - setup +28.9 (flow)
     - 0
     - +6.3
     - 
     - 
     - 11,544
   * - W3
     - both
     - layouts of every top with the fixes; base grade's make signoff (``--record``): SIGNOFF PASS at the normal bars at both levels
     - sign-off setup +39.8
     - 0
     - +5.5
     - 
     - 0
     - 11,544
   * - W4
     - both
     - sign-off (``--record``) of ECO 1 and of the g1200, compact and low-power layouts: SIGNOFF PASS at the normal bars but g1200's top (port skew 46.3 ps over 41.7)
     - sign-off setup +29.8 (low-power) to +39.8
     - 0
     - +4.3
     - 
     - 0
     - 11,459 to 11,586
   * - V7
     - top
     - g1200's function checks with five scheduler runs in the grade bench: 29 of 30 mutants by the grade bench alone
     - 
     - 
     - 
     - 
     - 
     - 
   * - W4 (063fe6e)
     - top
     - g1200's top with its tree buffers sized under the attach buffers, and its ECO 1: SIGNOFF PASS, port skew 23.6 ps
     - sign-off setup +40.2
     - 0
     - +5.9
     - 
     - 0
     - 11,549
   * - X1, X2
     - model
     - scheduler sweep of the promoted engine and the late overrun at 888.9 and 833.3 ps: no overrun in 591 and 344 runs, worst lead 128 and 125 words against 134
     - 
     - 
     - 
     - 
     - 
     - 
   * - X3
     - top
     - the design's testbench with the margin cases: ready and r2 fail on the RTL before the mend, every run passes on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - X4, X5
     - top
     - function checks of the mended RTL: 26 and 23 of 30 mutants by the design's testbench alone (base, low-power), then 29 and 28 with its corners added
     - 
     - 
     - 
     - 
     - 
     - 
   * - X6
     - both
     - every configuration laid out again at commit 201cee2; partitions equal to their earlier layouts
     - flow setup +24.9 (base) to +44.3 (compact)
     - 0
     - +9.4
     - 
     - 
     - 11,420 to 11,667
   * - X7
     - both
     - release bars: SIGNOFF PASS for the partitions and tops of both grades (the grade's top in its second run, after a record fault)
     - sign-off setup +30.3 (base), +35.6 (g1200)
     - 0
     - +1.9
     - 
     - 0
     - 11,491 to 11,537
   * - Y1
     - model
     - probe of schedulers on random three-port maps with stalls a multiframe apart and with a slice 3 rounds ahead; rounds read as written and the kept order chosen, 0 overruns in 668 runs
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y2, Y3
     - model
     - scheduler sweep of the kept order with rounds read as written at 888.9 and 833.3 ps: no overrun in 695 and 396 runs, worst 126 and 121 words against 134
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y4
     - top
     - the design's testbench with maps trade and skew25: ready and r2 fail on the RTL before the mend, every run passes on the mended RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - Y5
     - top
     - every top laid out again at commit f4ff2f8; partitions equal to their earlier layouts
     - flow setup +18.4 (low-power) to +39.8 (compact)
     - 0
     - +5.6
     - 
     - 0
     - 
   * - Y6
     - top
     - sign-off --record of the base and g1200 tops of commit f4ff2f8: 24 and 25 checks passed, none failed, not finished when recorded
     - 
     - 
     - 
     - 
     - 
     - 
   * - Z1
     - top
     - RTL probe of engine orders: the three cases at seeds 1 to 4 and single stalls on 48 random three-port maps; the order by least lag chosen, 0 of 48 aligned and 6 of 48 skewed maps overran (10 and 2 with the former order)
     - 
     - 
     - 
     - 
     - 
     - 
   * - Z2
     - model
     - scheduler sweep of the order by least lag: 1 of 695 runs overran at 888.9 ps (S10, 40 cycles with a slice 3 rounds ahead), none of 396 at 833.3 ps
     - 
     - 
     - 
     - 
     - 
     - 
   * - Z3
     - top
     - the testbench's steps restall, stallpair and skewturns at seeds 1 to 16: fail at 16, 14 and 14 seeds before the mend, pass at 16 after; r2's skew25 step overran at seed 12
     - 
     - 
     - 
     - 
     - 
     - 
   * - Z4
     - top
     - every top laid out again from the RTL of commit ee24be1; partitions equal to their earlier layouts; ECO 1 built on the grade's top, stopped on the base grade's at its length rule
     - flow setup +21.2 (g1200) to +43.1 (compact)
     - 0
     - +5.0
     - 
     - 
     - 12,196 to 12,330
   * - Z5
     - both
     - sign-off of the RTL of commit ee24be1: partitions of all four configurations and tops of both grades SIGNOFF PASS at the release bars; compact and low-power tops and the grade's ECO 1 not signed off (runs stopped for memory or unfinished)
     - sign-off setup +30.7 (base), +29.6 (g1200)
     - 0
     - +5.3
     - 
     - 0
     - 12,223 (base), 12,281 (g1200)
   * - Z6
     - both
     - own checks of the base and g1200 layouts of Z4: all pass but the top's placed utilization (60.97% and 60.75%, pending)
     - flat +30.5 (base), +29.2 (g1200)
     - 
     - +7.2
     - 
     - 
     - 

Records: first synthesis and the FIFO depth (``first_synthesis.rst``), the scheduler sweep (``model_sweep.rst``),
the top's area (``top_area.rst``), the top's placed timing (``top_placement.rst``), the top's back end
(``top_backend.rst``), the slice's sign-off (``slice_signoff.rst``), the top's sign-off (``top_signoff.rst``) and the top's hold cells and
clock structure (``top_hold_and_clock.rst``), the top's IR drop (``top_ir.rst``), the closure of both levels on the
changed partition (``closure.rst``, B14 and F4 to F10), the surviving mutants (``mutants.rst``, M1 and M2), the release runs R1 to R14 (``release.rst``), A1, R5's layout timed with the constraints of the speed grade g1200 (``g1200_baseline.rst``), and the grade's
closure N1 to N3 (``g1200_closure.rst``), ECO 1's runs E0 to E2 (``eco1.rst``), the compact derivative's first placed runs Q0 to Q2
(``compact_baseline.rst``) and its closure to Q3 (``compact_closure.rst``), and the low-power derivative's
baseline L0 with its first placed runs L1 to L5 (``lp_baseline.rst``), its closure L5 to L7 (``lp_closure.rst``), the surviving mutants of its top (``lp_mutants.rst``, M3), and the rebuild checks U0 and U1 (``lp_closure.rst``), and the top's RTL mends after release 1.3, V1 to V7 and W0 to W4 (``top_mends.rst``) and X3 to X7 (``scheduler_margin.rst``), with X1 and X2 in ``model_sweep.rst``, and Y1 to Y6
(``scheduler_order.rst``), with Y2 and Y3 also in ``model_sweep.rst``, and Z1 to Z6 (``scheduler_front.rst``),
with Z2 also in ``model_sweep.rst``. C1 to C8 and D16 are runs of
``make place-slice``, B13 of the slice back end; P7 and T0 to T2 of ``make place-top``, G1 to G7, F2, H1, H2 and K1 of the top
back end. Hold is the worst hold slack at FF in ps; the routed areas are standard-cell area after repair.
