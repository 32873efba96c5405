Low-power derivative: baseline
==============================

The low-power derivative starts from the compact release's layouts. This record holds what they draw, by
class and by unit, so that each remedy of the derivative can be weighed against its own class. It is a draft
and grows with the derivative's first runs.

Power of the compact release by class
-------------------------------------

Run L0 is ``make power-classes VARIANT=compact`` at commit 4bacf54, on release 1.3's compact layouts and
sign-off runs (R13, ``make release VARIANT=compact`` at commit 300e336). Their files were copied into
``build/compact`` and not rebuilt here: the top's ``final.v`` and ``final.spef``, the partition's ``6_final.v``
and ``6_final.spef``, and from both sign-off runs ``report.json``, the per-instance power table and the top's
activity. The tables below are ``build/compact/reports/power_classes.txt``. The analysis stands beside the
sign-off and judges nothing.

We computed three columns, all at SS with the slow libraries and the register-file views that the sign-off's
power step reads:

- signoff: the sign-off's own per-instance tables at the workload (whole run, 30,075 ns), the top's and one
  partition's, the latter counted once for each of the four copies, as the command adds them.
- run: our simulation of the routed netlists (top and four partition copies) in the locked bench,
  ``+test=workload``, over the whole run, timed flat with the layout's parasitics.
- window: the same simulation with the activity taken over the bench's traffic window only, from
  ``measure_from_ns`` 27,583 to ``measure_to_ns`` 29,605 ns, as the netlist run printed them.

The netlist run printed the RTL run's figures (``out_gbps`` 446.3, 33,830 cycles) and BENCH PASS. Every cell
comes from one class of the flat design: a register file, a clock buffer or clock gate (an output that
carries a clock), a flop behind a clock gate (reached from a gate's output through the clock network alone),
another flop, or combinational logic. A register file's clock pins are charged at their Liberty energy per
edge (1.345 pJ) times their toggle rate, and its other pins keep the rest of its internal power. Leakage is
a class of its own, so the cell classes below are internal and switching power.

.. list-table:: Power by class, mW (L0)
   :header-rows: 1
   :widths: 46 10 10 10 10

   * - Class
     - Cells
     - signoff
     - run
     - window
   * - each bank pair's write clock (``wclk`` of ``_hi`` and ``_lo``), 8 pairs
     - 2
     - 6.052
     - 6.052
     - 6.052
   * - each bank pair's read clock (``rclk``), 8 pairs
     - 2
     - 6.052
     - 6.052
     - 6.052
   * - each context memory's write clock, 4 memories
     - 1
     - 3.026
     - 3.026
     - 3.026
   * - each context memory's read clock, 4 memories
     - 1
     - 3.026
     - 3.026
     - 3.026
   * - register files' clock pins, all 40
     - 
     - 121.034
     - 121.048
     - 121.048
   * - register files' other pins (internal and switching)
     - 
     - 0.078
     - 0.080
     - 0.400
   * - register files' leakage in their views
     - 
     - 2.578
     - 2.578
     - 2.578
   * - register files at the specification's figure
     - 20
     - 34.400
     - 34.400
     - 34.400
   * - partitions (4 copies): flops behind clock gates
     - 2,583
     - 1.292
     - 1.292
     - 1.397
   * - partitions: flops not behind clock gates
     - 660
     - 3.158
     - 3.160
     - 3.238
   * - partitions: clock buffers
     - 212
     - 1.825
     - 1.870
     - 1.912
   * - partitions: clock gates
     - 71
     - 0.078
     - 0.078
     - 0.079
   * - partitions: combinational
     - 4,712
     - 1.725
     - 1.657
     - 1.805
   * - partitions: leakage
     - 
     - 0.564
     - 0.565
     - 0.567
   * - partitions, all
     - 
     - 8.642
     - 8.622
     - 8.997
   * - top: flops behind clock gates
     - 9,948
     - 0.120
     - 0.117
     - 1.127
   * - top: flops not behind clock gates
     - 6,014
     - 6.513
     - 6.484
     - 6.972
   * - top: clock buffers
     - 1,668
     - 4.682
     - 4.796
     - 5.098
   * - top: clock gates
     - 457
     - 0.144
     - 0.144
     - 0.147
   * - top: combinational
     - 51,783
     - 1.663
     - 1.716
     - 4.688
   * - top: leakage
     - 
     - 0.691
     - 0.691
     - 0.673
   * - top's own cells, all
     - 
     - 13.813
     - 13.948
     - 18.706
   * - total
     - 
     - 180.545
     - 180.676
     - 186.129

Partition cell counts are of one copy. The partitions' flops by unit are in the report; the writer's 269
ungated flops draw 1.387 mW of the partitions' 3.158 (signoff), the framer's 149 draw 0.760, and behind gates
the FIFO's 1,280 flops draw 1.028 mW.

.. list-table:: Top flops by unit, mW (L0)
   :header-rows: 1
   :widths: 22 14 10 10 14 10 10

   * - Unit
     - Not behind gates
     - signoff
     - window
     - Behind gates
     - signoff
     - window
   * - ``u_scheduler``
     - 1,414
     - 1.579
     - 1.654
     - 
     - 
     - 
   * - ``u_engine0`` to ``u_engine3``, each
     - 593
     - 0.644 to 0.646
     - 0.662 to 0.664
     - 496
     - 0.000
     - 0.000
   * - ``u_crossbar``
     - 544
     - 0.599
     - 0.752
     - 
     - 
     - 
   * - ``u_regs``
     - 396
     - 0.438
     - 0.441
     - 1,304
     - 0.003
     - 0.000
   * - ``u_slotlist``
     - 374
     - 0.410
     - 0.412
     - 720
     - 0.014
     - 0.000
   * - ``u_outbuf0`` to ``u_outbuf3``, each
     - 170
     - 0.186 to 0.187
     - 0.222 to 0.227
     - 1,485
     - 0.025 to 0.026
     - 0.275 to 0.291
   * - ``u_jc_router``
     - 144
     - 0.150
     - 0.155
     - 
     - 
     - 
   * - ``u_apb``
     - 86
     - 0.009
     - 0.009
     - 
     - 
     - 
   * - ``u_reset_sync_core``, ``u_reset_sync_apb``
     - 2, 2
     - 0.002, 0.000
     - 0.002, 0.000
     - 
     - 
     - 

Without leakage, an ungated flop of the top draws about 1.08 uW at the workload and a gated one 0.012 uW.

Sums against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The classes of the sign-off's tables add up to each of its figures to within 0.00001 mW: ``power_mw``
180.545, ``macro_power_mw`` 166.732, the top's own cells 13.813, ``sequential_power_mw`` 6.740,
``clock_power_mw`` 4.901, ``combinational_power_mw`` 2.173, internal, switching and leakage, and the
partition's ``power_mw`` and its three groups times four. The group figures include leakage, so they are the
class rows above plus each class's leakage. The register files' clock pins (121.034 mW) leave 0.055 mW of
their instances' internal power (121.089) to the other pins, which shows that the Liberty energy is read in
the timer's own unit.

The whole run beside the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our whole run gives 180.676 mW against the sign-off's 180.545, 0.131 mW or 0.07% more. By part:

- register files +0.014 mW. Our free-running clock pins take the constraint's period (2.24997 toggles per
  ns), the sign-off's take the toggles counted over its run (2.24971 per ns).
- top's own cells +0.135 mW (+0.97%), of which the clock network +0.114 and combinational +0.053. Nearly all
  of it is switching power, spread over the clock buffers with none more than 0.6 uW. The layout's
  parasitics hold 136.5 pF on the top's nets and the sign-off's own extraction 125.1 pF (the sum of each
  file's net totals), which raises switching power.
- partitions -0.019 mW (-0.22%). The layout's partition parasitics are 12% above the sign-off's (7.51 against
  6.69 pF) and the clock buffers are 0.045 mW higher, while combinational falls by 0.068 mW. We did not
  trace the latter. Candidates are the flat boundary (a partition's input nets are charged to the top's
  drivers, its outputs drive the top's real wires and not the sign-off's 10 fF loads) and the sign-off's
  use of copy 3 for all four, where our copies draw 2.151 to 2.161 mW.

The flops agree within 0.5% (the top's gated flops, 0.003 mW apart, aside), as expected of two runs that
print the same bench figures.

The traffic window
~~~~~~~~~~~~~~~~~~

Over the window, with clients flowing, the top draws 186.129 mW, 5.453 mW (3.0%) above the whole run. The
register files' clock pins do not move, since both port clocks of every register file run on every core
cycle in this release. The top's own cells rise from 13.948 to 18.706 mW. Combinational logic adds 2.972 mW,
the gated flops 1.010 (0.117 to 1.127 mW, nearly all in the output buffers), the ungated flops 0.488 and the
clock network 0.305. The partitions rise by 0.375 mW (4.4%), most of it in combinational logic (+0.148) and
the FIFO's gated flops (+0.109). The window is 2,022 ns long.

Estimated, left out and weak
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register files' figures are estimates. They rest on the kit's fake register-file views, which are
  typical only (0.7 V) and are read at SS here as in the sign-off, and which charge 1.345 pJ on every clock
  edge whether or not the port is enabled. A saving from gating their clocks is therefore an upper bound.
  The 34.4 mW is the specification's fixed figure and not a computation.
- The 11,215 pins on clock nets that no gate cuts take their clock's rate from the constraints, not from the
  simulation. The other 416,277 pins take theirs from the activity file, and no pin was left unannotated in
  either span. The file is read by instance and pin, so nets that the netlist renames do not matter, and
  every powered instance of the sign-off's tables matched a class (the tally stops on one that does not).
- The simulation has no delays, so there is no glitch power in any column, as in the sign-off's.
- The design runs in two states from one random start (seed 1). A first whole run in four states, by hand
  outside make on the same netlists (BENCH PASS), left the registers without reset unknown until loaded.
  By a count over its activity file, the scheduler's nets were unknown for 56% of the run on average. Its
  ungated flops drew 1.329 mW against the sign-off's 1.579, and the top's ungated flops 6.119 against 6.513. Two states leave no unknown time (0 of
  1,400,760 nets), and the flops then agree with the sign-off's.
- A flop counts as behind a clock gate when a cell named ``ICG*`` reaches it through the clock network. A
  gate built from logic cells would leave its flops in the ungated class. The compact release has none.
- Only the functional mode at SS was analysed. Scan shift, the other corners and the static IR drop at the
  window's power were not run.

Time of each step (L0, 4 threads, beside another long run on the same machine):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - classes of the flat design
     - 15 s
   * - simulation of the whole run, with its activity file
     - 376 s
   * - power per instance, whole run
     - 22 s
   * - simulation up to the window's end, activity over the window
     - 331 s
   * - power per instance, window
     - 21 s
   * - tables
     - 21 s
   * - ``make power-classes``, all
     - 13 min 14 s

``make power-classes-signoff VARIANT=compact`` gives the signoff column alone in about 25 s, with no
simulation.

First placed runs of the low-power top
--------------------------------------

Every run is ``make ... VARIANT=lp NUM_CORES=8`` in ``build/lp``. The partition was built first, with the
register-file gates alone in the RTL (commit ee8e029 onwards, no partition change): its DEF equals the compact
partition's. A global placement of the top with the register-file gates alone (commit 5a2f3e8) was started
before the design review and stopped at global placement; its results were deleted and nothing was read from it.
The review (design review, low-power derivative, P1 to P5 and L1 to L5) came before the first placed top run
below.

- L1 (commit 7e081e9, all gates of both classes): synthesis, placement, tree and global route of the partition
  with its eight gates and of the top. Same placement for L2, L3 and L5.
- L2 (commit b6e0d30 in part): the register-file gates moved beside their pins before the tree, with the gated
  clock's wires kept from repair; tree and global route again.
- L3 (commit b6e0d30): the gated groups sized once more on global routes after the repair, three rounds of
  attaching again; routed.
- L4 (not committed): gated groups off by more than 10 ps after that sizing attached again on placement
  estimates with the routes' difference as a bias, in two passes. Stopped in detailed routing: the largest error
  on global routes rose from 20.1 to 36.9 ps, since each group attached again moved to a net whose bias was not
  the one measured.
- L5 (commit b416998): in its place, a gated group left more than 12 ps off tries the nearest tree nets on the
  routes, each routed and sized before it is judged; routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact (Q2 placed and routed, Q3 recorded)
     - Low-power
   * - placed ``clk_core`` setup at SS (ideal clocks): WNS
     - -43.7 ps (Q2)
     - +9.4 ps (L1)
   * - stages at placement: pick, context loop, context read, read address, read data
     - -8.1, 21.7, 2.8, 564.3, 265.9 ps
     - 25.5, 54.9, 62.6, 541.3, 292.2 ps (L1)
   * - global-route overflow, tracks
     - 135 (Q2)
     - 213 (L1), 202 (L2), 202 (L3)
   * - global route, ``clk_core`` setup at SS / hold at FF
     - +24.4 / +10.2 ps (Q2)
     - +26.3 / +10.1 (L1), +36.2 / +10.4 (L2), +25.4 / +10.4 (L3)
   * - register-file pins, largest error against intent on global routes
     - 16.0 ps (Q2)
     - 107.0 (L1), 41.3 (L2), 20.1 (L3), 36.9 (L4), 15.5 ps (L5)
   * - ``clk_core`` at SS on global routes: mean, skew, net skew
     - 
     - 411.7, 161.3, 156.0 ps (L1); 357.9, 131.7, 71.7 (L2); 369.3, 128.7, 76.1 (L3)
   * - routed (flow's extraction): ``clk_core`` setup at SS / hold at FF
     - +28.6 / +9.0 ps (Q2)
     - +17.6 / +9.2 (L3), +14.6 / +0.0 ps (L5)
   * - routed: register-file pins, largest error at SS
     - 15.7 ps (Q3)
     - 25.1 (L3, ``u_bank2_*`` read clocks), 21.4 ps (L5, ``u_engine2`` context read clock)
   * - routed standard-cell area, hold cells
     - 11,355.3 um2, 3,910 cells, 2.27% (Q3)
     - 11,500.0 um2, 4,837 cells, 2.87% (L5)
   * - synthesized top, cells and area with scan flops
     - 49,356 cells, 9,451.1 um2
     - 50,137 cells, 9,541.7 um2 (L1)
   * - partition routed: ``clk_core`` / ``clk_sl`` setup at SS, hold at FF, area
     - +104.9 / +317.4, +9.0 ps, 74.9% (Q0)
     - +96.8 / +289.3, +9.8 ps, 1,707.6 um2 at 75.0% (L1)

The placed stages gained on the compact top: the pick from -8.1 to +25.5 ps and the context read from 2.8 to
62.6 ps. We did not trace why; the flops behind gates no longer hold through a multiplexer on D, which may shorten
some of these paths. The stage report names no class of gate enables; those are timed by class on the routed
top (below).

Cause and fix of the register-file pins' errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In L1 the largest error at the pins was 107 ps (``u_engine3.u_context.u_macro/rclk``, 137 ps early). Placement
had put that gate by its enable's logic at (144.0, 140.9) um, 120 um from its macro at (98.7, 17.9) um, and the
repair on global routes buffered the long gated clock wire (``wire21502``, BUFx2). The bank gates stood 30 to
35 um from their pins. Fix (L2): before the tree each register-file gate is moved beside its pins, next to its
buffer, and both gated clock wires are marked so that no repair buffers them; the enables take the long wire,
since they have hundreds of ps of setup. The largest error fell to 41.3 ps and the net skew from 156.0 to 71.7 ps.

In L2 the gated write clocks ended 11 to 41 ps late after the repair on global routes, which moved the mean by
-7 ps and the routes of the offset nets, some 60 to 75 um long from their tree nets. Fix (L3): the groups still
off their target after the repair are sized again on the routes, by the buffer in front of the gate and the
gate's own buffer, and the derivative attaches again in three rounds (largest error 20.1 ps on global routes).
Routed, the bank 2 read clocks ended 25.1 ps off: detailed routing moved the gated pins by -6 to +10 ps from their
global routes.

L4's attempt to attach the remaining groups again on placement estimates diverged (36.9 ps) and was stopped. L5
tries each group's nearest tree nets on the routes themselves, routing and sizing each before judging it. On
global routes the largest error is 15.5 ps; routed, ``u_engine2``'s context read clock ends 21.4 ps early. The
closure record carries on from L5.

Power of the placed design was not computed: the power analysis reads a routed layout and its sign-off, so the
first low-power figures are those of the routed L5.
