LODM release notes
==================

After release 1.3 (not released)
--------------------------------

The main branch mends the top's RTL four times in every configuration and lays the configurations out again.
No release carries it yet (Open, below).

What it holds
~~~~~~~~~~~~~

- RTL, first mend: every engine gates on its own round and expands two data groups of a round at once;
  ``fpN_valid`` and the APB response are gated with their synchronized resets, and a port's credit returns on
  the gated valid (specification, Justification engines, Resets).
- RTL, second mend: an overrun at a published lead of 6 waits until the slice has written slot 13 of its next
  round (specification, Round gating and overrun).
- RTL, third mend: an engine opens a round once its slices have published the round before it, and the
  scheduler takes each word of the round being written once it is written; the engines pick in a kept order,
  which replaces the promotion of one urgent engine; a squelched client's unread words are dropped with their
  credits (specification, Round gating and overrun, Release and squelch).
- RTL, fourth mend: every 32 cycles an engine whose least lag behind its slowest slice is more than 20 words
  beyond the first engine's moves to the front of the order, in place of the urgent flag that moved an engine
  once its lag had stayed above 30 words (specification, Scheduler, Slice skew and fabric ready). An engine that
  fell behind is no longer left behind engines that turned urgent after it, and an engine a round behind its
  place is moved. The register interface is unchanged.
- The design's testbench: its ready and r2 runs hold the cases that the second to fourth mends answer (maps
  single25, three3, skew20, trade, skew25, single0 and lead2, with single25 stalled three times), and its jcstep,
  port26, drift and ready runs the corners that only the extra benches had reached, still in twelve runs.
  ``make test-seed-sweep`` runs the stall steps of the fourth mend at seeds 1 to N.
- Testbenches beside it: the stress testbench and the scheduler testbench, extra benches of every top
  configuration and ``make test-stress``.
- The model: the kept order by least lag and rounds read as written as its defaults, and sweep groups of stalls
  at every phase of a round and of single stalls a multiframe apart.
- Flow: the base grade's outline fixed at its released area; the east rows beside the odd banks kept free of
  logic for the static drop; register-file clock buffers held to 50 ps of slew and sized again on the routes;
  the grade g1200 sizes up tree buffers that drive register-file attach buffers while their registers sit more
  than 20 ps behind the mean; the compact and low-power tops on an outline of 9,960 um2 of own cells (die
  37,895.3 um2, goal 38,000), since the mended scheduler's cells started above 64% of the released outline's
  area left to logic, with the feed points of that outline.
- CI: the low-power derivative's lock, design, bench, coverage and mutant checks at both levels, and the stress
  runs of both RTL variants.

Figures
~~~~~~~

- Run Z1 (``runs/scheduler_front.rst``): an RTL probe of engine orders. With the order by least lag the three
  cases of the fourth mend pass at seeds 1 to 4, and of 48 random maps of three 25-slot ports with two turns of
  single stalls 25 us apart none overran with aligned slices (10 with the former order) and 6 overran with a
  slice 3 rounds ahead (2 with the former order).
- Run Z2 (``runs/model_sweep.rst``): the model's sweep overran 1 of 695 runs at 888.9 ps (map S10, a slice 3
  rounds ahead) and none of 396 at 833.3 ps.
- Run Z3: the testbench's three new steps fail at 16, 14 and 14 of seeds 1 to 16 on the RTL before the mend and
  pass at all 16 after it; the r2 run's step on map skew25 overran at seed 12.
- Run Z4: every top laid out again from the RTL of commit ee24be1, flow setup +21.2 ps (g1200) to +43.1 ps
  (compact) at SS and hold +6.0 to +9.8 ps at FF; the partitions equal to their earlier layouts.
- Run Z5: the partitions of all four configurations and the tops of both grades give SIGNOFF PASS at the release
  bars (base grade setup +30.7 ps, hold +5.3 ps, 182.1 mW; g1200 +29.6 ps, +5.9 ps, 195.4 mW); the compact and low-power tops and the grade's ECO 1 are not signed off.
- Run Z6: every own check of the base and g1200 tops passes but the tops' placed utilization (60.97% and
  60.75%, ``signoff/pending``).

Open
~~~~

- With one slice 3 rounds ahead, single 40-cycle stalls overran 6 of 48 random maps of three 25-slot ports in the
  RTL probe and one run of the model's sweep, so that figure is not met on every map; the r2 run's step on map
  skew25 overran at seed 12 of 16.
- The base grade's ECO 1 is not built on the mended top: its reroute's length rule stopped on one net (35.8 to
  46.7 um). The grade's ECO 1 is built on its mended top and not signed off.
- The compact top is laid out but not signed off at the present commit; its partition passes the release bars. The
  low-power top is laid out and not signed off either; its partition passes the release bars.
- The base grade's and the grade's tops place over the own utilization check's window (60.97% and 60.75%
  against 60%, ``signoff/pending``).
- CI takes over its aim of 20 minutes.

Release 1.3
-----------

Run commit 300e336, release runs R13 (the compact derivative's ``make release VARIANT=compact``) and R14 (the base
grade's ``make signoff`` at the release bars from the same clone), recorded in the release record. R13 gave
SIGNOFF PASS at the release bars for both compact levels; R14 rebuilt the base grade's released layouts and ECO 1
to R6's and E1's final DEF files and signed them off again with the record check passing.

Release 1.3 is the compact derivative: the same RTL, testbench, constraints, clocks, modes, ports, budgets and
targets on smaller outlines (specification, Compact derivative), judged by the locked configurations
``lodm_slice_compact`` and ``lodm_top_compact`` with die-area goals of 2,560 and 38,000 um2. The base grade, the
grade g1200 and ECO 1 are unchanged.

What it holds
~~~~~~~~~~~~~

- ``make ... VARIANT=compact`` (``flow/variants/compact.mk``), building in ``build/compact``: the partition at 68%
  on its 142-row height (61.938 x 40.500 um, 2,508.5 um2), the top at 60% of its own area with its core height
  set by the partition column (183.168 x 202.500 um, 37,091.5 um2), placement densities of 0.74 and 0.73.
- A floorplan written by query for the variant: odd-round banks in rows north and south of the keep-out (after the
  stacked plan walled off the east edge, design review C5), pin halos of 2.0 um, north pins east of the column,
  the monitor's corridor designed in as 32 track obstructions between the supply straps, with its file, checked
  against the grid's M6 and M7 shapes; the floorplan check counts the area left to logic and holds the plan's
  bound.
- Offsets derived again on the compact placement: write clocks -60 ps, context read clocks -30 ps.
- The slice inputs' hold repaired on global routes with 15 ps more margin.
- Supply feed points by outline (``signoff/lodm_top.sources.toml`` for the base grade's four configurations,
  ``signoff/lodm_top_compact.sources.toml`` for the compact top, checked against the layout by ``make bumps-top``).
- The sign-off DEF and the top's abstract leave the corridor's obstructions out; the abstract opens the corridor
  as for ECO 1.
- Hand-off views of both compact levels with the same read-back checks and failing cases, and an integration
  notes section (Compact derivative).
- CI: the compact derivative's lock, design, floorplan and early checks.
- Records: ``runs/compact_baseline.rst`` (Q0 to Q2), ``runs/compact_closure.rst`` (Q3), the release runs
  R13 (compact) and R14 (base grade), design review rows D1 to D4 and C1 to C5.

Figures
~~~~~~~

- Compact, R13 (equal layouts to Q3): SIGNOFF PASS at the release bars of ``lodm_slice_compact`` (28 checks) and
  ``lodm_top_compact`` (30 checks); die 2,508.5 and 37,091.5 um2 (goals 2,560 and 38,000), 14.3% and 13.7%
  below the base grade; setup +38.1 ps at SS and hold +8.7 ps at FF at the top, +122.2 and +8.6 ps in the
  partition; IR 1.97% VDD at the top (180.5 mW), 0.41% in the partition; 446.3 Gb/s.
- Own checks, all passed: flat timing +37.2 ps setup at SS and +8.7 ps hold at FF, ``clk_core`` insertion
  354.3 ps and skew 64.6 ps net of offsets, hold buffers 2.36% and 2.27%, SLVT 0.17% and 1.85%, IR at the
  specification's macro power 1.49% VDD, corridor 16 of 16 free on M6 and M7; offsets within 15.7 ps of intent.
- Hand-off: 19 read-back checks and 19 failing cases passed.

Open
~~~~

- The compact top's VDD drop in sign-off is 1.97% against 2.0%, with the register files' Liberty power added; at
  the specification's macro power it is 1.49%.
- No chip wire was drawn into either corridor and checked (end rules, coupling), as in release 1.2.
- The standing items of the base grade (JC +-2 by inversion, typical-only register files, three top mutant
  survivors, bench time over 40 s) hold for the derivative too.

Release 1.2
-----------

Run commit 7847966, record commit de3b358, release runs R10 (base grade) and R12 (g1200), recorded in the
release record. Release 1.2 is ECO 1 on both released tops: a corridor for the die monitor's signals, 16 M6
tracks from the monitor keep-out's west side to the east edge and 16 M7 tracks across the keep-out, cleared by
wires and vias alone. The layouts of release 1.0 and 1.1 are unchanged: ``make signoff`` still rebuilds them,
and R10 and R12 gave final DEF files equal to R6's and R9's line for line. The top's hand-off views now come
from the ECO's layout; ``make handoff HANDOFF_TOP_LAYOUT=released`` writes the views of the released layout.

What it holds
~~~~~~~~~~~~~

- The ECO's scripts and make targets in ``eco/`` (``make eco-top``, with ``GRADE=g1200``), run by
  ``make signoff`` after the released top, with their own sign-off configurations
  ``signoff/lodm_top_eco1.toml`` and ``signoff/lodm_top_g1200_eco1.toml``: the same locked limits and a
  ``[frozen]`` table against the released final layout (netlist, placement, base layers, clock tree, ports,
  pins, pin order, outline).
- The corridor check (``eco/corridor_check.py``), with three failing cases (``make test-eco-corridor``).
- The offset table and the own checks of the top run again on the ECO's layout, and the rerouted nets timed
  before and after.
- Hand-off views of the top from the ECO's layout, with the abstract open over the corridor, its edges at the
  layer's design-rule width, and two more failing cases of the read-back.
- Integration notes, Keep-out: the corridor, what the chip's wires may use, and the coupling assumption.
- Records: ``runs/eco1.rst`` (E0 to E2), the release runs R10 to R12, and design review rows EC1 to EC8.

Figures (release runs R10 and R12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Base grade, R10: SIGNOFF PASS at the release bars of ``lodm_slice``, ``lodm_top`` and ``lodm_top_eco1``
  (31 checks, ``[frozen]`` 0 changes in each of its 8 items); 46 nets rerouted, no cell added, removed, resized
  or moved; setup +41.3 ps at SS (released +42.3), hold +3.4 ps at FF (unchanged); IR 1.69%, 181.0 mW.
- g1200, R12: SIGNOFF PASS of ``lodm_slice_g1200``, ``lodm_top_g1200`` and ``lodm_top_g1200_eco1`` (31 checks,
  ``[frozen]`` 0 changes); 49 nets rerouted, no cell changed; setup +50.6 ps (released +49.9), hold +3.3 ps
  (unchanged); IR 1.76%, 192.6 mW.
- Corridor check: 16 of 16 M6 and M7 tracks free on both ECO layouts, against 3 / 0 (base) and 2 / 3 (g1200)
  on the released ones. Own checks of the top on the ECO's layouts all passed: flat timing +41.0 / +9.5 ps
  (base) and +38.6 / +9.1 ps (g1200), ``clk_core`` skew net of offsets 62.6 and 63.5 ps.
- Hand-off read-back from the ECO's layouts: every check and all 21 failing cases passed in both grades.
- The first release run of the grade, R11, was killed for memory while R10's ECO sign-off ran beside it; R12
  ran alone. Two top sign-off runs do not fit side by side on a machine of 48 GB.

Open
~~~~

- No chip wire was drawn into the corridor and checked; the end rules at the corridor's ends and the coupling
  to the block's wires beside it rest on the integration notes' assumptions.
- The open items of release 1.0.1 and 1.1 below stand.

Release 1.1
-----------

Run commit 298d4f4, record commit 30a8d69. Release 1.1 adds the speed grade g1200: the released RTL and
floorplan closed at ``clk_core`` 1.2 GHz (833.3 ps) for a chip bin whose clock network runs that fast. Release 1.0
and 1.0.1 stay as they were: ``make signoff`` without a grade rebuilds the base grade at 1.125 GHz to the layouts
of R5 (run R7, release record).

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- The grade's configurations ``signoff/lodm_slice_g1200.toml`` and ``signoff/lodm_top_g1200.toml`` with their
  locked limits, its settings (``flow/grades/g1200.mk``: core period and uncertainty, the base grade's outlines,
  its offset list and reasons, the register files' power of 2.14 and 0.64 mW, and the attachment of offsets on
  the global routes), and the same constraint files, which read the grade's period.
- A bench top of the grade (``tb/lodm_tb_grade.sv``), which drives the released bench's models at the grade's
  clocks in six runs and gives the grade's throughput and power activity; the released testbench stands beside
  it as a second bench of the same RTL.
- Hand-off views of the grade (``make handoff GRADE=g1200``, in ``build/g1200/handoff``), with the same read-back
  checks as the base grade, and the grade's offset table.
- Records: the grade's baseline (A1), its closure (N1 to N3) and its release runs (R8, R9), the review of its
  offset plan (design review SG1 to SG9), and the specification's section on the grade.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

From the release run R9 (release record), the sign-off command at its release bars with an empty pending list:
SIGNOFF PASS ``lodm_slice_g1200`` (28 passed) and SIGNOFF PASS ``lodm_top_g1200`` (30 passed). Every own check,
the grade's offset table, every hand-off read-back and every failing case passed, on the layouts of the recorded
run N3. The first release run R8 had failed the release bars on mutants, which count only the grade bench there;
the bench then gained five runs.

- Client payload 447.0 Gb/s at the grade's clocks (at least 421).
- Setup at SS: top +49.9 ps, partition +80.7 ps; hold at FF +3.3 and +6.5 ps; flat across the hierarchy +43.6 ps
  and +9.1 ps.
- ``clk_core`` insertion 371.2 ps with 62.0 ps of skew net of offsets; slice clocks 202.7 ps with 8.5 ps.
- Write clocks 60 ps early, achieved within 14.4 ps at SS and 5.1 ps at FF; no register offset.
- Static IR 0.49% partition, 1.76% VDD and 1.21% VSS at the top; hold buffers 2.63% and 1.90%; SLVT 3.23% and
  2.32%; the base grade's die areas.
- Grade bench alone at the release bars: mutants 27 / 19 (partition) and 26 / 19 (top) of 30 / 20.

Open items
~~~~~~~~~~

- Those of release 1.0.1 hold for the grade too (JC steps of +-2, the typical-only register files, the monitor
  keep-out, the slice-data hold cells). The grade's top hold margin at FF is +3.3 ps at sign-off.
- The grade bench has no reset sweep or resets in traffic of its own; those are tested only by the released
  testbench at the base grade's clocks. Its survivors at the release bars are listed in ``tb/lodm_tb_grade.rst``.

Release 1.0.1
-------------

Run commit 0ff585a, record commit 9ab51d8. Release 1.0.1 changes only hand-off views, their read-back
checks and the documents. The RTL, the testbench, the constraints and the flow that builds the layouts are
those of release 1.0, and the release run R6 (release record) rebuilt both levels from a clean checkout of the run
commit to the same layouts as R5: the final DEF files of both levels are equal to R5's line for line.

What changed
~~~~~~~~~~~~

- The top's abstract leaves the monitor keep-out open below M6 and on the cell layers, where the layout holds
  no cell and no wire, and over the keep-out obstructs only the block's own wires, vias and straps on M6 to M9,
  each grown by its layer's spacing. The supply straps on M9 stay bare pins there. The rest of the die is
  obstructed on every layer as before. The read-back check of the abstract now fails where the abstract
  obstructs the keep-out below M6 (case ``lef_keepout_obstructed``) or leaves one of the block's shapes there
  uncovered (case ``lef_keepout_unrouted``). The integration notes give the keep-out's box, what crosses it on
  M6 to M9, and how the monitor can be reached.
- Timing models of the ``shift`` mode for both levels at SS, TT and FF (``lodm_top_shift_*.lib``,
  ``lodm_slice_shift_*.lib``), written from the same routed databases and the ``shift`` constraints, one session
  a corner, and read back against flat timing of the ``shift`` mode within 5 ps (case
  ``shift_model_fast_from_slow`` shows the read-back failing on a model with the wrong corner's delays).
- Releases are named by their commits, the commit that the release run built and the commit that records it,
  since a fresh clone holds no tag. Release 1.0 is run commit 24fdbcc and record commit fb30ac7.

Verdicts and figures
~~~~~~~~~~~~~~~~~~~~

R6 gave the same verdicts as R5, SIGNOFF PASS at the release bars at both levels with an empty pending list,
and every figure of its summary equals R5's and the record in ``runs/signoff.csv`` (release record). Every own
check, every hand-off read-back and every failing case passed. The main figures below under release 1.0 hold
for 1.0.1 unchanged.

Open items
~~~~~~~~~~

Those of release 1.0 below, except the two that 1.0.1 closes (no ``shift`` models, the abstract over the
keep-out). In their place: the layout leaves no route from the chip to the monitor for its signals or a supply
of its own, only via stacks from the block's M9 supply pins (integration notes, Keep-out and Open).

Release 1.0
-----------

Run commit 24fdbcc, record commit fb30ac7. The release run R5 (release record) built everything below from a
clean checkout of the run commit with ``make release`` (flow on 8 threads, the sign-off command on 12); the
commits after it up to the record commit change only the run records, these notes, the integration notes and
the README. The tag ``v1.0`` that these notes first named does not come with a clone of the repository, so the release
is named by its commits.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- The block ``lodm_top`` (197.586 x 217.620 um) with four copies of the partition ``lodm_slice``
  (72.252 x 40.500 um) and 20 register files, in ASAP7 at 1.125 GHz (``clk_core``), 875 MHz (``clk_sl0`` to
  ``clk_sl3``) and 100 MHz (``clk_apb``).
- RTL (one module per file), the self-checking testbench with its 12 runs, the Python reference model, the
  constraints of both modes (``func``, ``shift``) at both levels, and the flow from RTL to GDS.
- Hand-off views, built by ``make handoff`` into ``build/handoff``: GDS of both levels (the top merged with the
  partitions; the register files are empty cells, as the kit has no layout for them), LEF abstracts of both
  levels, Liberty timing models of both levels at SS, TT and FF, the final netlists (the top with the partitions
  as black boxes, and flat), SPEF of both levels, the SDC of both modes as signed off, and the offset table. Each
  view is read back once by ``make handoff``; ``make test-handoff-checks`` shows each read-back failing on a
  spoiled view. The digests of the views of R5 are in the release record.
- Documents: the specification, the interface, the crossing notes, the design review table, the integration
  notes, and the run records.

Verdicts
~~~~~~~~

From R5, the sign-off command at its release bars (``--release``), with an empty pending list:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``lodm_slice``
     - SIGNOFF PASS: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   * - ``lodm_top``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of ``make signoff`` passed in the same run: flat timing across the hierarchy in both modes at SS
and FF, scan shift through all 3 + 17 chains, the four-state run of the control outputs, insertion and skew net
of offsets, hold-buffer, SLVT and utilization shares at both levels, and the static IR drop at the
specification's macro power. The hand-off read-back passed for every view.

Main figures (R5)
~~~~~~~~~~~~~~~~~

- Client payload at the fabric ports 446.3 Gb/s (at least 421).
- Setup at SS with 5% OCV: top +42.3 ps, partition +115.0 ps; hold at FF: top +3.4 ps, partition +7.3 ps; flat
  across the hierarchy +41.9 ps setup at SS and +9.5 ps hold at FF.
- ``clk_core`` insertion 366.6 ps (at most 595), skew 62.6 ps net of offsets (at most 100); slice clocks
  203.1 to 203.3 ps (at most 350), skew 10.8 ps.
- Static IR drop: partition 0.40%; top 1.69% VDD and 1.11% VSS with the register files' own Liberty power, and
  1.01% and 0.86% at the specification's macro power (own check).
- Hold buffers 1.91% and 1.80% of standard-cell area; SLVT 0.16% and 1.33% of cells.
- Mutants 30 of 30, and 20 of 20 in control logic, at the partition; 27 of 30 and 19 of 20 at the top. Coverage
  of lines and branches 100% and 100% (partition), 99.2% and 98.8% (top).
- Die area 2,926 um2 (at most 3,351) and 42,999 um2 (at most 43,294).

Open items
~~~~~~~~~~

- A JC report that steps Cm by +2 or -2 through inversion is not decoded: it is counted as bad and the slot keeps
  its Cm until the next report without a step, so a client runs on a wrong Cm meanwhile. The inversion
  patterns of the line standard's table could not be read here (specification, JC decode).
- The top's hold slack at FF is +3.4 ps at sign-off (+9.5 ps in flat timing across the hierarchy), a small margin
  for any derate that the chip adds.
- The register files are the kit's stand-ins: a typical view only, derated 10% either way at every corner, and no
  layout. Every figure that rests on them (register-file timing, power, the top's IR drop at sign-off) is an
  estimate.
- No timing model of the ``shift`` mode is written; the ``shift`` constraints are read by sign-off only.
- The timing models carry the reset bounds as clock checks, which are tighter than the block's constraints
  (integration notes, Resets).
- The top's abstract obstructs every layer over the whole die, the monitor keep-out included.
- The slice-data inputs keep 1,210 hold cells (hold classes of F10, the layout that R5 rebuilt), because the
  specification gives those ports no input hold budget.
- Four mutants survive at the top (``runs/mutants.rst``): one that no input reaches (a full request queue that
  takes a request), and three that show only at an exact overrun margin or on a port with 25 or more one-slot
  clients, which no short run has.
- The OMFI tracker regains multiframe after two readings when the count that it kept through a loss of frame
  still agrees; the bench tests only the case of three readings.
- The bench's twelve runs take 45 to 60 s together (R5 and the function runs M2), over the 40 s that the
  sign-off command asks for, which makes its gate-level and mutant checks slow.
