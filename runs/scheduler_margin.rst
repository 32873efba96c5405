Scheduler margins
=================

After the top's mends, three cases still lost data, each with every client at Cm 952 and every slice at one
word per slice clock:

* Map ``single25`` (port 1 one client of 25 slots, ports 0 and 2 of 25 slots, port 3 of 5), a single 100-cycle
  ready-low stall of port 0: ports 2 and 3, whose ready stayed high, overran about 7 us later.
* The same map with port 2 stalled, and map ``three3`` with port 3 stalled, 100 cycles: the stalled port overran.
* Map ``skew20`` (20 slots a port) with slice 0 three rounds ahead, 40-cycle stalls of each port in turn: port 2
  or 3 overran after its own stall.

The model of that scheduler showed all three, and the causes and the choice of the mend are in the scheduler sweep
record (``runs/model_sweep.rst``, Promotion and the late overrun, runs X1 and X2): urgent engines ranked by round
among themselves drifted in a closed cycle of lost grants once a catching-up engine had pushed them to a lead of
3, and a lower engine that the fixed order keeps at a lead of 2 had too little margin left for the stall.

Mend
----

Commit f812882. At most one urgent engine is promoted ahead of the fixed engine order: the one with the largest
lead of 3 or more when none is, kept while urgent unless another urgent engine's lead is 2 or more above its own.
An overrun at a published lead of 6 now waits until the slice has written slot 13 of its next round, which each
engine follows from the slices' bank writes; the last granted read reaches its macro two cycles before the first
write that can replace it (specification, Scheduler, Round gating and overrun). The ranking no longer depends on
the grants, so the rank registers and the queues' rank outputs are gone and the queues hold plain rounds.

Synthesis of the base top (``make synth-top``, ideal clocks, SS), before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 57042a6
     - Commit f812882
   * - Cells / area of the top's own logic
     - 50,656 / 8,414.7 um2
     - 50,321 / 8,382.8 um2
   * - Scheduler
     - 8,320 cells, 1,110.7 um2
     - 7,475 cells, 1,032.4 um2
   * - Engine (each, about)
     - 3,860 cells, 616 um2
     - 3,900 cells, 624 um2
   * - SLVT cells
     - 2.7%
     - 1.6%
   * - Worst path of the estimate
     - +0.8 ps (engine 1 lane)
     - +0.4 ps (slot list compare)

Tests (X3)
----------

The design's own testbench holds the three cases (``tb/README.rst``): the ready run loads ``single25`` after a
core reset and stalls port 0, then port 2, then loads ``three3`` and stalls port 3, 100 cycles each, and the r2 run
loads ``skew20`` with slice 0 held 60 words ahead and stalls each port for 40 cycles at 0, 7, 13 and 19 cycles
after a round start of the leading slice. Each step checks ``OVERRUN_COUNT``, the overrun causes and ``apb_irq``,
and that every client keeps delivering. On the RTL before the mend (commit 57042a6) in the simulator, seed 1:

.. code-block:: text

   ERROR 82825.0 ns: apb_irq rose: an overrun cause is set, 6940 ns after the stall of port 0 ended
   ERROR 88775.0 ns: single25, 12 frames after the stall of port 0: OVERRUN_COUNT[2] = 1, no overrun expected
   ERROR 88835.0 ns: single25, 12 frames after the stall of port 0: OVERRUN_COUNT[3] = 1, no overrun expected
   ERROR 97515.0 ns: apb_irq rose: an overrun cause is set, 46 ns after the stall of port 2 ended
   ERROR 106265.0 ns: single25, 8 frames after the stall of port 2: OVERRUN_COUNT[2] = 2, no overrun expected
   ERROR 141475.0 ns: apb_irq rose: an overrun cause is set, 32 ns after the stall of port 3 ended
   ERROR 154405.0 ns: three3, 12 frames after the stall of port 3: OVERRUN_COUNT[3] = 1, no overrun expected
   r2: ERROR 117805.0 ns: apb_irq rose: an overrun cause is set, 29 ns after the stall of port 2 ended
   r2: ERROR 123285.0 ns: skew20, 6000 core cycles after the stall of port 2: OVERRUN_COUNT[2] = 1, no overrun expected

Seeds 2 and 3 fail the same way (r2 on port 3). On the mended RTL every run of the design's testbench passes, at
the base grade and under ``LODM_LOW_POWER``, as do the stress testbench (12 runs), the scheduler testbench (5),
the grade testbench at 833.3 ps (11) and the low-power testbench. The ready run's simulated time grew from 33 to
154 us and the r2 run's from 21 to 133 us; the sign-off's bench check took 69 s of runs in all, against 52 s.

The reset sweep of the low-power RTL had stopped on the slot list's pass-gate assertion 9.3 ns into the run, where
the APB request is still unknown after the power-up reset and makes the rebuild flag unknown for a cycle. The gate's
enable misses no case there, so the assertion now counts only a rebuild known to be low against the gate (commit
f30d9a2), as the register file's gate assertions already did; the 35 forced-gate cases still fail on their bad
inputs.

Function checks (X4)
--------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 7`` on commit c28833c (the mend with the new
testbench steps), in the sign-off's two-state simulator:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench items
     - Lines / branches, own bench
     - Mutants, own bench alone (bar 26 of 30)
     - Control, own bench alone (bar 14 of 20)
     - With the extra benches
   * - ``lodm_top``
     - 20 of 20
     - 99.4% / 99.1%
     - 26 of 30
     - 18 of 20
     - 29 of 30, 19 of 20
   * - ``lodm_top_lp``
     - 20 of 20
     - 99.3% / 98.5%
     - 23 of 30
     - 18 of 20
     - 28 of 30, 19 of 20

At the base top the scheduler testbench alone catches mutants 20 (bank 5's upper write enable held on), 27
(engine 3's round end) and 28 (an entry bit of a request queue), and 102 in control logic; survivors are 6 and 108
(``tb/lodm_tb_grade.rst`` says why). At the low-power top the low-power and scheduler testbenches alone catch 10,
13, 20, 28, 29 and 103, and 6 and 26 survive, so the low-power top misses the release bar of 26 by three. The
mended RTL with the testbench before its new steps (commit f812882, -j 6, 14 min 31 s) gave the same 26 of 30 at
the base top: the new steps now catch first several mutants that later runs caught before, and no further one.

The design's own testbench at the release bars (X5)
---------------------------------------------------

A release counts the design's testbench alone. Its jcstep, port26, drift and ready runs now take the corners
that only the extra benches reached (commits 34fd3bb to 2c8734c, ``tb/README.rst``): slots 9 to 16 of slices 1
to 3 stepping their Cm with slice 2 a word behind, port 2 throttled to 60% ready until it overruns, port 3 as 25
one-slot clients with a 100-cycle stall, and the map whose engine 1 request queue fills in its first round after
the release. The twelve runs' simulated time grew by 1.7%. X5 is the same function check on the RTL of commit
ed798ba with that testbench (-j 6):

.. code-block:: text

   lodm_top     note: all: 96.7% by the design's own bench alone, which is what binds at a release
                note: control: 90.0% by the design's own bench alone, which is what binds at a release
   lodm_top_lp  note: all: 93.3% by the design's own bench alone, which is what binds at a release
                note: control: 90.0% by the design's own bench alone, which is what binds at a release

So 29 of 30 at the base top and 28 of 30 at the low-power top by the design's testbench alone, 18 of 20 in
control logic at both (bar 14), lines 99.4% at both and branches 99.1% and 98.7%. Mutant 102 (103 in the low-power draw),
engine 1's round end, is still caught only by the extra benches, and 108 (109) survives every bench: it needs 25 one-slot clients on port 1 at full
rate, which no run of the design's testbench has. The port26 catch depends on the ready draw (56% to 64% caught it,
66% to 69% gave no overrun within 30 frames), and the jcstep catch of the low-power mutant 13 on the slices
sharing one clock phase.

Layouts of the mended RTL (X6)
------------------------------

Each configuration was built again at commit 201cee2 with 4 threads in its earlier build folder. The content
keys rebuilt every partition from synthesis, since the package file changed, and each came out with the same
final DEF file as before. The tops were built from synthesis; an 8-thread build of the base grade's top in a
clean folder gave the same final DEF file. The flow's final reports:

.. list-table::
   :header-rows: 1

   * - Top
     - Setup SS / hold FF, ps
     - Cells, standard-cell area
     - Utilization of its own area
     - Hold cells
     - Build
   * - base grade
     - +24.9 / +9.7
     - 70,658, 11,537.0 um2
     - 60.0%
     - 2.00%
     - 12 min 52 s
   * - g1200
     - +26.4 / +10.0
     - 70,647, 11,490.9 um2
     - 59.8%
     - 1.83%
     - 17 min 3 s
   * - compact
     - +44.3 / +10.2
     - 70,043, 11,419.9 um2
     - 69.0%
     - 2.02%
     - 15 min 42 s
   * - low-power
     - +42.8 / +9.4
     - 72,475, 11,666.9 um2
     - 70.0%
     - 3.43%
     - 16 min 38 s

ECO 1 rerouted 64 nets of the base grade's top and 61 of the grade's (two clock nets among them), with no
violation left. The offset tables gave every sink within 13.3 ps of its intent at SS and 9.4 ps at FF (base) and
11.9 and 10.0 ps (g1200).

The record check of a release compares the main figures with ``runs/signoff.csv`` within 2%. The base top's wire
length had moved by 3.0% (741,590 against 764,293 um), so ``signoff run CONFIG --record --only
size,placement,routing,power,slack,exceptions,constrained,corners,parasitics`` renewed the figures of the four
tops of both grades (the ECOs without the last two checks). Three of those runs overlapped too far: the routing
checks of two tops were stopped by the machine's memory limit (``openroad exited with -9``), and their wire
lengths were taken again by ``--only routing`` alone. The top's power check adds the four partitions' power from
the partition's sign-off. Where the partition's sign-off was being run again, or where ``--out`` did not lie
beside the partition's folder, it added none and gave no note: the base top read 172.0 mW and the grade's
183.6 mW, 8.7 and 9.3 mW (four partitions) below the 180.7 and 192.9 mW of runs beside a finished partition.
Both were taken again with ``--out`` in the build's sign-off folder. The grade's first release run (below) met
the wrong figure and failed its record check on power alone. The same partial run on the compact top, beside its
partition's sign-off of the RTL before the mend, gave 171.9 mW with its partitions left out (its report notes
that a partition's power is only what its Liberty view and ``power.macro_mw`` state), so the compact and
low-power records were not renewed in this round.

Sign-off at the release bars (X7)
---------------------------------

``signoff run CONFIG --release -j 2`` or ``-j 3`` on the partitions and tops of commit 201cee2, with the renewed
record, each in the folder that ``make signoff`` uses, then ``make own-checks`` and ``make offset-table-top``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``lodm_slice``
     - SIGNOFF PASS, 28 checks
     - 40 min 22 s
   * - ``lodm_slice_g1200``
     - SIGNOFF PASS, 28 checks
     - 27 min 8 s
   * - ``lodm_top``
     - SIGNOFF PASS, 30 checks
     - 85 min 32 s
   * - ``lodm_top_g1200``, first run
     - SIGNOFF FAIL, 29 of 30: record, power 192.9 mW against the wrong 183.6 in the record
     - 71 min
   * - ``lodm_top_g1200``, second run, the power record taken again
     - SIGNOFF PASS, 30 checks
     - 78 min 27 s
   * - ``lodm_top_eco1``
     - stopped after 46 min, its checks so far passing (last ``ir``), when a watch on the machine's free
       memory ended it during a CI trial; not run again
     -

.. code-block:: text

   SIGNOFF PASS lodm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lodm_slice_g1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lodm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL lodm_top_g1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lodm_top_g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The base top: setup +30.3 ps at SS, hold +9.4 ps at FF, 180.7 mW, drop 1.63%, port skew 17.3 ps, clock skew
51.1 ps, no DRC violation; mutants 26 of 30 and 18 of 20 by the testbench of commit 201cee2 alone (survivors 6,
20, 27, 28 and 102, 108). The grade's top in its first run: setup +35.6 ps, hold +1.9 ps, 192.9 mW, drop 1.74%,
port skew 32.9 ps, mutants 29 of 30 and 19 of 20 by its grade bench alone; its second run gave the same figures
and SIGNOFF PASS. Own checks of both tops, no step
failed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Base grade
     - g1200
   * - Flat ``clk_core`` setup SS / hold FF, ps
     - +27.0 / +9.4
     - +35.5 / +9.6
   * - Insertion / skew net of offsets, ps
     - 348.4 / 51.2
     - 346.5 / 55.9
   * - Hold buffers, top / partition
     - 2.00% / 1.91%
     - 1.83% / 2.63%
   * - SLVT cells, top / partition
     - 1.90% / 0.16%
     - 3.32% / 3.23%
   * - Placed utilization of the top's own area
     - 58.39%
     - 59.58%
   * - Drop at the specification's macro power, VDD / VSS
     - 1.08% / 0.94%
     - 1.18% / 0.80%
   * - Scan chains, four-state control samples
     - 17 of 17 shift, 349,610 known
     - 17 of 17 shift, 349,610 known

Not run in this round: the sign-off of the compact and low-power layouts, ECO 1 of the grade g1200 and the
own checks on the ECOs' layouts; the release run as one ``make release`` from a clean clone.
