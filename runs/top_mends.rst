Top RTL mends
=============

Three defects of the top's RTL were found after release 1.3, and we mended them in the RTL of every
configuration. The cause of the two overruns and the choice of the scheduler are in the scheduler sweep record
(``model_sweep.rst``); this record holds the runs of the RTL and the layouts.

- A single ready-low stall of 100 core cycles, which the specification tolerates, overran engines 1 and 3 from
  about 90 cycles, and a 40-cycle stall with one slice three rounds ahead overran port 1. Engines 1 and 3 gated on
  the round after their own, which cost them a round of margin before the overrun lead.
- Three ports of 25 slots at one word per slice clock overran engine 3 about once a multiframe with ready always
  high. The engines took each other's banks at the round boundaries in a closed cycle and each lost a grant a
  round, where a 25-slot port can lose less than one.
- ``fpN_valid`` and ``apb_pready`` (with ``apb_prdata`` and ``apb_pslverr``) came from registers with a synchronous
  reset, so they were still high at the first edge after their reset was asserted, and a word or an access
  completed there.

The mends: every engine gates on its own round; each engine expands two data groups of a round at once in two
lanes whose requests alternate, so its request queue offers a second client to the pick; the scheduler ranks
engines in fixed order, and by round among engines whose slices are 4 rounds or more ahead of their oldest read
(urgent); the handshake outputs are their registers ANDed with the synchronized reset of their domain, and the
credit return counts the gated ``fpN_valid`` (specification, Justification engines, Scheduler, Round gating and
overrun, Resets).

Stress testbench
----------------

``tb/lodm_tb_stress.sv`` was written from the specification for the three defects (``tb/lodm_tb_stress.rst``). It
is an extra bench of every top's sign-off configuration and runs on its own with ``make test-stress``, four runs
at a time in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 36 22 21 21

   * - Run
     - RTL before the mends (V3)
     - Mended RTL (V4)
     - Mended, low-power (V4)
   * - ``stall``, port 0 and port 2, phase 0
     - pass
     - pass
     - pass
   * - ``stall``, port 1 and port 3, phases 0 and 12
     - fail: ``OVERRUN_COUNT`` 1
     - pass
     - pass
   * - ``skew``, 60 words (slice 1) and 54 words (slice 2) ahead
     - fail: ports 1 and 3 (60), port 1 (54)
     - pass
     - pass
   * - ``full3``, the reported map and drawn map 2
     - fail: ``OVERRUN_COUNT[3]`` 2, words lost
     - pass
     - pass
   * - ``corereset``
     - fail: ``fp2_valid`` 1 at the edge 0.135 ns after ``rst_core_n`` fell, word taken
     - pass
     - pass
   * - ``apbreset``
     - fail: ``apb_pready`` 1 at the edge 0.100 ns after ``rst_apb_n`` fell
     - pass
     - pass

V3 ran the twelve runs on the RTL of commit 8068160 (without the define, the RTL of release 1.3 by its
synthesized netlists, run U1) with the bench of commit 6964e92 (10 of 12 failed, 24 s for
all of them); V4 ran ``make test-stress`` and ``make test-stress VARIANT=lp`` at commit 3c2b134 (0 of 12 failed
each). A run passes on the simulator's exit 0 with ``BENCH PASS`` as its last line. Lines of V3::

    ERROR 15715.0 ns: after a stall of 100 cycles on port 3: OVERRUN_COUNT[3] = 1, no overrun expected
    ERROR 76325.0 ns: after a stall of 40 cycles on every port: OVERRUN_COUNT[1] = 1, no overrun expected
    ERROR 51687.8 ns: client 97: expected multiframe 3 round 476 slot 18, received multiframe 4 round 0 slot 5
    ERROR 12676.7 ns: fp2_valid is 1 at the core edge 0.135 ns after rst_core_n fell, fp2_ready 1: word taken in reset
    ERROR 1375.0 ns: apb_pready is 1 at the clk_apb edge 0.100 ns after rst_apb_n fell, apb_pwrite 0

Function checks
---------------

V1 and V2 are ``signoff run --only lock,design,bench,coverage,mutants`` of ``lodm_top`` and ``lodm_top_lp`` at commit
3c2b134, with the stress testbench as an extra bench (and ``tb/lodm_tb_lowpower.sv`` for ``lodm_top_lp``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lodm_top`` (V1)
     - ``lodm_top_lp`` (V2)
   * - Bench, coverage
     - pass; lines 99.4%, branches 99.0% (released bench alone)
     - pass; lines 99.3%, branches 98.4%
   * - Mutants, all
     - 25 of 30 (83.3% by the released bench alone)
     - 24 of 30 (73.3% by the released bench alone)
   * - Mutants, control
     - 18 of 20 (the same by the released bench alone)
     - 19 of 20 (18 by the released bench alone)
   * - Survivors
     - 6, 20, 27, 28, 31; 102, 108
     - 6, 20, 26, 28, 29, 31; 109

Release 1.3's RTL gave 27 of 30 at the top with the released bench (R14). The new survivors sat in the mended
logic: the landing place and the last of the 12 entries of a request queue, which the released bench's ``ready``
run no longer fills, the test for several clients at an engine's round end, and the round order between two
urgent engines, which only two ports behind together reach. The stress testbench caught none of them, so the
scheduler testbench ``tb/lodm_tb_sched.sv`` was written for them (``tb/lodm_tb_sched.rst``).

The grade's bench then failed its ``ready`` run at 833.3 ps on this RTL (``OVERRUN_COUNT[3] = 1``, two ports
stalled together for 60 and 90 cycles), where the RTL before the mends passed: after the first stall engine 3
sat at a lead of 3, short of the urgent rank at 4 and last in the fixed order, and the second stall took it to 6.
The urgent rank now starts at a lead of 3 and holds until the lead is back at 1 (scheduler sweep record). V5 and
V6 are the same checks at commit 72e0117, with that change and the scheduler testbench beside the stress
testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lodm_top`` (V5)
     - ``lodm_top_lp`` (V6)
   * - Bench
     - pass (20 items)
     - pass (20 items)
   * - Mutants, all
     - 29 of 30; 25 by the released bench alone
     - 28 of 30; 22 by the released bench alone
   * - Mutants, control
     - 19 of 20; 18 by the released bench alone
     - 19 of 20; 18 by the released bench alone
   * - Survivors
     - 6; 108
     - 6, 26; 109

Survivor 6 inverts a bit of the compare that places a request in entry 11 of engine 2's queue, which matters
only when a request arrives at a full queue while another leaves, and the credits never allow that; 108 and 109
drop the reset of the expander's lane turn, which only orders words of different clients, as the interface
allows. Neither is proved equivalent by the command. In normal runs both checks pass, so ``signoff/pending`` is
empty. At a release the released testbench alone counts, and it is locked: 25 of 30 at the top and 22 of 30 at
the low-power top are below the bar of 26, so these tops cannot pass the release bars on the mended RTL.

First layout of the mended RTL
------------------------------

W0 built the base grade's partition and top (``make final-slice views-slice final-top``, 4 threads) from commit
482e6e0, whose RTL had the reset gating and the engines gating on their own rounds but not yet the two lanes and
the ranking, and ran the sign-off command on the top (8 threads, about 39 minutes with the machine busy). Setup
+34.6 ps at SS and hold +6.7 ps at FF, port skew 27.8 ps, 27 checks passed. Three failed: ``levels``, since no run
of the partition's own had judged its GDS in that folder; ``record``, since the layout is new (power 171.8 mW
against 181.0, wire length 769,366 um against 749,470); and ``ir``:

.. code-block:: text

    ERROR ir           1 of 2 items passed, 1607 s
            error drop/VDD: power.sources: ['M9', 17.08, 216.08] lies on no wire of VDD

The base grade's outline followed its synthesized top area, and the mended RTL's 9,438.6 um2 (9,494.6 before)
gave a die of 197.316 x 217.080 um in place of the released 197.586 x 217.620 um, so a supply point of the
committed bump pattern fell off the grid. The chip's floorplan holds the released outline, pins and bumps, so the
base grade now takes the released synthesized area for its outline, as the grade g1200 and the variants already
did (commit 5d2eab6).

W1 was ``make signoff`` of the base grade with ``--record`` from a clean clone of commit ee32430 (the RTL before
the urgent rank's change, 8 threads for the flow and 12 for the command). The partition was signed off as
released. The top came out at setup +40.2 ps and hold +9.7 ps in the flow's final report, every own check
passed, ECO 1 was built on the new layout and its frozen items held, but three things failed:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 1410 s
            fail drop/VDD: 2.0394 % (at most 2), 12.8 mV at clkbuf_leaf_30_clk_core (191.916, 183.87)
    offset table: FAULT u_bank6_hi.u_macro/rclk: clock slew 117.9 ps at SS over 60 ps
    offset table: 14 faults in 40 sinks

and the mutant check stood at 25 of 30 (then pending). The ECO's configuration failed the same drop (2.0402%).

The drop: the worst points lie in the 5.7 um of rows between the east register files (``u_bank1_lo`` to
``u_bank7_lo``) and the core's east edge, 25 um beyond the last column of VDD bumps, where global placement had
packed 2,987 cells of the scheduler, the output buffers and engine 2. Every cell there read 1.3% to 2.0%, the
register files themselves at most 1.61%. Kept free in global placement (W2a, same netlist, floorplan to route),
the top dropped 1.63% at 172.1 mW, and setup in the flow's final report went from +40.2 to +14.6 ps.

The slew: the offset table's limit of 60 ps at SS was added with the low-power derivative's gates and had not
been met on the base grade's layouts since. The attach step sized each register file's clock buffer by latency
alone and chose a BUFx2 for two bank pins of 25 fF. Held to 50 ps at its own loads (W2b), no pin was over the
limit, but five were off their intent by 21.6 to 24.8 ps once routed: the buffers left fewer sizes to tune with,
and the groups that the repair moved were sized again on the routes only behind the low-power gates. With every
group sized again and tried on the routes after the repair (W2c, commit 06dcd22, both changes), every
sink was within 10.8 ps of its intent at SS and 9.5 ps at FF, the flow's final report gave setup +28.9 ps and hold
+6.3 ps, and hold cells took 2.51% of the cell area.

Layouts of every top
--------------------

W3 built each configuration's partition and top from clean clones with these fixes (4 threads; the base grade
as the start of ``make signoff`` with 8): the base grade at commit d3ffee6, the grade g1200 at d3ffee6, the
compact derivative at 4531397 (after its first build at d3ffee6 left a context read clock 20.5 ps off its
intent, so that it now tries eight tree nets in three passes on the routes) and the low-power derivative at the
commit that keeps it at four in two. Figures are the flow's final report and the offset table on the routed
tops; none of them is signed off yet.

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS / hold FF, ps
     - Cells
     - Hold cells
     - Worst offset error SS / FF, ps
   * - base grade
     - +28.9 / +6.3
     - 71,137
     - 2.51%
     - 10.8 / 9.5
   * - g1200 (833.3 ps)
     - +26.2 / +10.6
     - 71,045
     - 1.72%
     - 7.7 / 5.1
   * - compact
     - +26.9 / +9.1
     - 70,280
     - 2.19%
     - 14.1 / 9.0
   * - low-power
     - +25.9 / +9.9
     - 71,398
     - 2.97%
     - 14.6 / 7.5

The base grade's ``make signoff --record`` (W3, clean clone of commit d3ffee6, 8 threads for the flow and 12
for the command) gave SIGNOFF PASS for the partition (27 checks) and for the top (29 checks) at the bars of
normal runs, and wrote both records into ``runs/signoff.csv``. The stress and scheduler testbenches, the offset table and every own check passed: flat timing of
``clk_core`` setup +35.9 ps at SS and hold +5.4 ps at FF, insertion 369.1 ps and skew 62.0 ps net of offsets, hold buffers 2.51% of the
top's cell area, IR at the specification's macro power 0.96% VDD and 1.19% VSS, 17 scan chains of 28,842 flops
shifting, and 349,610 four-state samples of the control outputs with none unknown. ECO 1 was built again on this
layout; its sign-off was still running when the session's time ran out and is not recorded here.

.. code-block:: text

    PASS  slack        42 of 42 items passed, 1727 s
    PASS  ir           2 of 2 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 3023 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    figures: bench_out_gbps=446.1 ... power_mw=181.8 ir_drop_pct=1.69 setup_slack_ns=0.0398 hold_slack_ns=0.0055
    SIGNOFF PASS lodm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Port skew 38.5 ps and flat clock skew 62 ps in the same run. At the release bars the mutant item counts the
released testbench alone (25 of 30) and fails, so the base grade's mended top is not signed off.

Sign-off of every configuration
-------------------------------

W4 ran the sign-off command with ``--record`` on W3's layouts of every other configuration, from the build
folders of W3 (partitions 4 threads, tops 12 threads, 8 for the grade g1200's second top while the low-power top
ran beside it), then ``make test-stress``, the offset table and the own checks (4 threads). ECO 1 of each grade
was built on the grade's final top (``make eco-top``) and run the same way, with ``make own-checks-eco``. Figures are the command's, at the bars of normal runs; the
mutant column gives the catch with the extra benches and, in brackets, by the design's own testbench alone,
which is what a release counts.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout commit
     - Verdict
     - Setup SS / hold FF, ps
     - Power, mW
     - Drop, VDD
     - Port skew, ps
     - Mutants of 30
   * - base grade, ECO 1
     - d3ffee6
     - PASS (30)
     - +39.8 / +5.5
     - 181.8
     - 1.69%
     - 39.2
     - 29 (25)
   * - g1200, partition
     - d3ffee6
     - PASS (27)
     - +80.7 / +6.5
     - 2.3
     - 0.49%
     - 6.6
     - 30 (27)
   * - g1200, top
     - d3ffee6
     - FAIL (clocks)
     - +35.1 / +4.3
     - 192.6
     - 1.79%
     - 46.3
     - 29 (25)
   * - g1200, top
     - 063fe6e
     - PASS (29)
     - +40.2 / +5.9
     - 192.6
     - 1.72%
     - 23.6
     - 29 (25)
   * - g1200, ECO 1
     - 063fe6e
     - PASS (30)
     - +40.2 / +5.9
     - 192.6
     - 1.72%
     - 23.6
     - 29 (25)
   * - compact, partition
     - 4531397
     - PASS (27)
     - +122.2 / +8.6
     - 2.2
     - 0.41%
     - 4.6
     - 30
   * - compact, top
     - 4531397
     - PASS (29)
     - +36.7 / +6.8
     - 180.9
     - 1.74%
     - 33.8
     - 29 (25)
   * - low-power, partition
     - 99e6551
     - PASS (27)
     - +114.9 / +9.8
     - 1.93
     - 0.42%
     - 5.1
     - 30
   * - low-power, top
     - 99e6551
     - PASS (29)
     - +29.8 / +4.4
     - 68.6
     - 0.63%
     - 17.9
     - 28 (22)

The low-power top met both power goals (68.6 mW against 100, its own cells 6.03 mW against 11.0). Every top's
mutant item passes in these runs and fails at the release bars, where the catch by the design's own testbench
must reach 26: the released testbench for the base grade, ECO 1 and both derivatives, the grade bench for g1200.

The grade g1200's first top failed one item:

.. code-block:: text

    FAIL  clocks       15 of 16 items passed, 2234 s
            fail port_skew/func/SS/clk_core: 0.046274 ns (at most 0.041665), u_outbuf0.fabric_data[10]$_DFFE_PP_/CLK
            at 0.3474, mean 0.3011; 51 of 682 port registers over

All 292 registers below ``clkbuf_5_5__f_clk_core`` arrived at 340.9 to 347.4 ps against a mean of 301.1 ps, 99 of
them port registers of fabric port 0 (``fabric_data``, ``fabric_tag``, ``write_slot``, ``credit_return``). Their
tree buffer ``clkbuf_4_16_0_clk_core`` is a BUFx4 that the tree step sized for that one load, and the offset step
then hung four attach buffers of register-file clocks on its net. The attach step judges only the attached
group, so nothing saw the registers that the extra load delayed. The base grade has the same structure with its
bound of 44.4 ps and measured 38.5 ps; the compact and low-power tops measured 33.8 and 17.9 ps.

On the global routes the grade now sizes up every tree buffer that drives attach buffers while the registers
below it sit more than 20 ps behind the domain's mean, before the groups are sized on the routes (commit
063fe6e). Six buffers were sized, ``clkbuf_4_16_0_clk_core`` from BUFx4 to BUFx6f with its 292 registers from
+45.1 to +20.6 ps on the global routes:

.. code-block:: text

    tree drivers: clkbuf_leaf_16_clk_core BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 32 registers below it +37.6 ps to +14.2 ps from the mean
    tree drivers: clkbuf_4_16_0_clk_core BUFx4_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, 292 registers below it +45.1 ps to +20.6 ps from the mean
    tree drivers: clkbuf_leaf_128_clk_core BUFx6f_ASAP7_75t_L to BUFx12_ASAP7_75t_L, 32 registers below it +30.1 ps to +28.2 ps from the mean
    tree drivers: 6 sized

The port skew came down to 23.6 ps and the top passed. The register-file groups moved with their tree nets, and
the offsets ended within 17.9 ps of their intent at SS and 10.4 ps at FF (7.7 and 5.1 ps before). The sizing
runs at the grade alone: at the other tops it would change layouts that had passed their port skew, and it is
not yet tried there. At commit 063fe6e the base grade's top was built again from global routing (4 threads) to the same
final DEF file as at d3ffee6. The compact and low-power tops run the same code with the sizing off and were
not built again at that commit.

Own checks on the same layouts (``make own-checks``, the ECO's with ``make own-checks-eco``):

.. list-table::
   :header-rows: 1

   * - Check
     - base ECO 1
     - g1200 (063fe6e)
     - compact
     - low-power
   * - Flat timing, ``clk_core``, setup SS / hold FF
     - +35.9 / +5.4
     - +39.2 / +9.6
     - +35.5 / +9.1
     - +29.8 / +9.6
   * - Insertion / skew net of offsets, ps
     - 369.9 / 62.5
     - 364.1 / 64.7
     - 363.0 / 63.0
     - 374.5 / 60.5
   * - Offsets, worst error SS / FF, ps
     - 10.7 / 9.4
     - 17.9 / 10.4
     - 14.1 / 9.0
     - 14.6 / 7.5
   * - Hold buffers, partition / top
     - 2.51% (top)
     - 2.63% / 1.88%
     - 2.36% / 2.19%
     - 2.23% / 2.97%
   * - Top utilization, placed / routed
     - 58.6% / 60.0%
     - 58.7% / 60.0%
     - 68.2% / 69.1% (window 57% to 68%)
     - 67.3% / 69.7%
   * - IR at the specification's macro power, VDD / VSS
     - 
     - 1.07% / 1.09%
     - 1.53% / 1.40%
     - 0.71% / 0.56%
   * - Scan chains at the top, four-state samples unknown
     - 17 shift
     - 17 shift, 0
     - 17 shift, 0
     - 17 shift, 0
   * - Corridor, free M6 / M7 tracks
     - 16 / 16
     - 16 / 16 (its ECO 1)
     - 16 / 16
     - 16 / 16

ECO 1 of both grades rerouted 60 and 62 nets with no cell added, removed, resized or moved (``[frozen]`` held),
and its own checks gave the same flat timing, insertion and skew as the top below it; its offset table was
within 10.7 ps (base) and 17.9 ps (g1200) at SS. Every own check passed but one: the compact top's placed utilization is 68.17% of its own area against the
window of 57% to 68% around its start value of 60% (own check ``utilization_lodm_top``). The released compact
top placed at 67.6% (Q3). The mended RTL synthesizes 56 um2 smaller (9,438.6 against 9,494.6 um2, W0), so the
137 um2 more that it places come from the buffers and sizes that placement adds. Its timing-driven repair
inserted 1,303 buffers in 824 nets (1,295.9 um2, then 87.0 um2 more), against 795 in 448 nets (1,187.6 um2) on
the low-power top, which placed at 67.34% on the same outline; why those nets needed them was not analysed, and
the released top's log of the same step was not kept. The miss stands in ``signoff/pending``. The stress and scheduler testbenches passed on every configuration (12 and 5 runs).

The grade's own bench at the release bars
-----------------------------------------

At a release the grade g1200's mutant check counts its grade bench alone, which caught 25 of 30 in W4: the
request queue's last entry, an engine's round end with several clients, a 26-slot overrun beside the writer and
the round order of two urgent engines were reached only by the scheduler testbench, whose clocks are the base
grade's. Five runs at the grade's clocks now take those corners into the grade bench (``tb/lodm_tb_grade.rst``,
commits 31ca0d0 and 5cc9a46). V7 is ``signoff run signoff/lodm_top_g1200.toml --only
lock,design,bench,coverage,mutants`` on the bench of commit 5cc9a46 (4 threads):

.. code-block:: text

    PASS  bench        19 of 19 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 1566 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

So 29 of 30 and 19 of 20 by the grade bench alone, lines 99.6% and branches 99.2%, with the bench's runs taking
30.4 s in all. The survivors are 6 and 108, as with the extra benches, and each of the five mutants that only
the scheduler testbench had caught fails its new grade run on its own. The grade's partition and its ECO 1
configuration were not run with the new runs, and the grade's sign-off at the release bars has not been run.
