Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and saw only the requirements and
the plan. Each finding below was shown with a failing case. A second reading of the plan against the requirements added the cases S1 to S6, and the
model's scheduler sweep added S7, which changed the round gating. A review of the landed design against the line
standard found F1 to F3, which changed the slice and the registers after the RTL freeze. The offset plan of the
speed grade g1200 was reviewed the same way before it was applied, and SG1 to SG9 changed it. The plan of ECO 1,
the monitor's corridor, was reviewed the same way on its first layouts, and EC1 to EC8 changed the ECO, the
abstract or the integration notes. The table keeps the result: the case, its severity, what changed, and the test or run
that covers it. Run names are the testbench's ``+test=`` values, the model's sweep, and the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A two-slot client carries its JC in its last slot; taking the first slot's reserved JC bytes gives Cm 0 or a
       CRC error.
     - high
     - Next Cm takes the JC of the client's last slot in the slot order.
     - bench ``gmp`` (first slots carry zero JC bytes), ``workload`` (multi-slot clients)
   * - R2
     - A rotating tie-break lets two ports on the same round alternate on one bank and fall behind without limit.
     - high
     - Oldest round first, ties in fixed engine order, K distinct-client candidates per queue.
     - model sweep (runs/model_sweep.rst), bench ``r2``
   * - R3
     - An output buffer of 4 returns credits too slowly for a 20-slot port.
     - high
     - Credit taken at queue entry, returned at the port; depth from the round trip and the measured queue wait.
     - model sweep, bench ``workload`` and ``ready``
   * - R4
     - A 26-slot port cannot take one word per slice clock (1132.8 against 1125 Mword/s).
     - medium
     - 26 slots accepted and sustained at line rate; 25 at one word per slice clock; overruns counted.
     - bench ``port26``, model sweep
   * - R5
     - A JC report written straight into the context macro races the loop's write-back.
     - medium
     - The report is a read-modify-write operation of the loop, forwarded like any other.
     - bench ``gmp`` (reports during the client's group)
   * - R6
     - Overruns were neither prevented nor detected.
     - high
     - Round gating, overrun at a published lead of 6 on the oldest outstanding read, resynchronization.
     - bench ``ready`` (ready held low), ``alarms`` (loss of frame, stall)
   * - R7
     - Configuration and status crossings not reset as a pair leave a reset slice disabled.
     - high
     - Both reset through the FIFO's handshake; configuration re-sent when it completes.
     - bench ``resets`` (slice reset after even and odd numbers of writes, status read during a slice reset), ``resetsweep``
   * - R8
     - FIFO depths 6 and 7 drop words; a plain Gray count modulo 12 changes three bits at the wrap.
     - medium
     - Even depths 8 to 16; reflected-Gray window for other depths. The built FIFO's writer sees at most 5
       entries in use, one fewer than the plan counted, so 6 is the exact minimum; 8 to 16 keeps two entries of
       margin.
     - FIFO unit test at every usable depth; depth 5 seen to drop
   * - R9
     - An APB access during a core reset hangs the bus.
     - medium
     - Core-in-reset flag, error response, pending request dropped.
     - bench ``resetsweep`` (access during a core reset), ``resets`` (access in the first cycle after each reset)
   * - R10
     - The outline does not hold the utilizations around the keep-out.
     - high
     - Utilization per level, outline from the summed areas, keep-out placed first, overlap check in the floorplan.
     - floorplan check, seen to fail on a bad floorplan
   * - R11
     - The top estimate cannot hold the listed units.
     - medium
     - Top estimated bottom-up, outline after the first synthesis.
     - first synthesis counted per unit (runs/)
   * - R12
     - Early pick registers took time from the deepest stage.
     - medium
     - Pick registers only late; macro read clocks early only where the read convergence needs it.
     - placed and routed timing per read stage, offset table (not run yet)
   * - S1
     - A slice that stops sending without reset freezes its round; every client of the engines that use it
       overruns without end.
     - high
     - Stall timeout of 64 core cycles per slice on completed rounds; the slice leaves the gating and only its
       clients are squelched.
     - bench ``alarms`` (slice 2 stalled while clients of other slices are checked)
   * - S2
     - A recovered or new client is released with an old or undefined Cm for a whole multiframe.
     - high
     - JC-valid bit per client; release only at the first round 0 after a good JC report.
     - bench ``alarms`` (recovery with a new Cm) and ``gmp`` (undefined-Cm check)
   * - S3
     - The overrun check on the engine's current round misses queued reads whose words were overwritten.
     - high
     - Check the oldest read that has not reached its macro, with the publication delay in the limit (lead 6).
     - bench ``ready``; model sweep
   * - S4
     - The order of a client's slots across slices, which also selects the JC, was undefined.
     - high
     - Slice-first TS A.B order from the line standard, with a typed-in example.
     - bench ``gmp`` (slot 7 of slice 0 with slot 2 of slice 1); model self-test
   * - S5
     - The top's IR check had no current for the four partitions.
     - medium
     - Each partition counts at the top with the power of its own sign-off run, the default of the sign-off
       command for a hardened block; the top mesh is sized for that load; the 3% limit is split 1% and 2%.
     - top sign-off ``ir`` (not run yet)
   * - S6
     - Scheduled skew can't help the pick, which is a one-cycle loop.
     - medium
     - Candidates and ranking registered a cycle ahead; the loop keeps only bank arbitration and candidate
       replacement, closed at one period without offsets.
     - placed top timing of the pick loop: +21.6 ps without offsets (run T2)
   * - S7
     - With every engine on one round only the four banks of that round's parity are read, and in-order queue
       heads block each other; the specified scheduler overran 3 of 103 random full-rate maps in the model.
     - high
     - Each engine expands two data groups of a round at once with alternating requests, so its queue offers a
       second candidate. The engines read a round as their slices write it and pick in a kept order, to whose
       front an engine moves when its least lag over 32 cycles is more than 20 words beyond the first engine's.
       K = 2 and 12 output entries kept.
     - model sweep (scheduler sweep record, run Z2), bench ``workload``, ``r2`` (step ``skewturns``), ``ready``
       (steps ``restall`` and ``stallpair``), RTL probe Z1
   * - F1
     - A line source that steps Cm by one sends Cm(t-1) with inverted C bits and II or DI set. The slice took the
       field as the whole Cm, so a good CRC gave a wrong Cm and the client's words were taken from the wrong
       rounds.
     - high
     - Per-slot expected Cm and valid bit; +-1 decoded by the inversion masks, Cm taken whole only with II = DI.
       Steps of +-2 by inversion are not decoded: reported bad, counted, Cm kept (open weakness, specification).
     - bench run ``jcstep``
   * - F2
     - The MSI was checked one byte per slot at PSI[2 + ts] instead of two bytes at PSI[2 + 2ts] and PSI[3 + 2ts];
       nothing was accepted, a single errored byte raised a mismatch, and the received map could not be read.
     - medium
     - Two-byte capture, acceptance after 3 equal multiframes, per-slot mismatch, readout by ``MSI_SELECT`` and
       ``ACCEPTED_MSI``, ``MSI_MISMATCH`` register.
     - bench run ``msi``
   * - F3
     - A push into a full FIFO, with the core clock stopped, dropped the word and set a flag that nothing read.
     - medium
     - Sticky overflow bit in the status, ``SLICE_STATUS`` bit 5, ``IRQ_STATUS`` bit 20+s. ``FIFO_DEPTH`` 8, so
       that the partition with the new state stays within its die.
     - bench runs ``overflow`` and ``drift``
   * - F4
     - The specification asked for three OMFI readings to regain multiframe. The tracker keeps its count through
       a loss of frame, so when that count still agrees it is in multiframe after the second reading.
     - low
     - The specification states both cases; the RTL is unchanged.
     - bench run ``alarms`` (three readings after a wrong kept count); the case of two readings is not tested
   * - SG1
     - The plan set the rank registers 25 ps and the engines' result registers 12 ps late for misses of the
       released layout at 833.3 ps (A1). The grade's first build (N1) has none of them: sign-off setup +36.6 ps
       at SS, no failing endpoint, the pick +37.4 ps and the context read into the results +45.2 ps, and no loop
       of one to four register groups below zero. The offsets would only spend hold.
     - high
     - Both register offsets dropped. The grade keeps the base grade's offsets alone (write clocks 60 ps
       early), and the flow's repair at the grade's constraints shortens the paths.
     - path classes and loops of N1 (grade closure record); sign-off of the grade
   * - SG2
     - The flow sets each offset register to the mean plus its offset, so a register already early or late
       moves by a different amount: the result registers sat -19.1 to +0.4 ps from the mean in N1 and would
       have moved 11.6 to 31.1 ps, and engine 3's ``result_client[0]`` to ``operation_single[0]`` would have
       gone from +2.2 ps to -10.8 ps on the flow's reading of A1.
     - high
     - No register offset (SG1). A later plan must take each register's shift from its own latency.
     - none needed with no register offset
   * - SG3
     - Hold at FF falls by more than 0.573 times the offset where an offset buffer hangs from a net high in the
       tree: with the plan attached to N1 in memory, 58 endpoints missed hold at FF before repair
       (``u_engine2.stage_cm[4]`` to ``result_context[13]/SI`` from +20.3 to -19.3 ps).
     - medium
     - No register offset (SG1).
     - hold at FF in the grade's sign-off; hold-buffer share (own check)
   * - SG4
     - The chains are ordered by leaf before the offsets are attached, so hops run between offset registers and
       registers at the mean (132 hops into the plan's registers in N1); the plan said none would.
     - medium
     - No register offset (SG1). The register files' clock pins, which are offset, are no scan flops.
     - scan shift through every chain (own check); hold at FF in both modes
   * - SG5
     - A 12 ps intent lies inside the error with which an offset is achieved (up to 13.3 ps in the base grade):
       with 13 ps of error either way the result offset made engine 2's edges worse than none.
     - medium
     - No intent below twice the achieved error; the result offset dropped (SG1).
     - the grade's offset table
   * - SG6
     - In N1 the read clock of ``u_bank6_lo`` was 33.4 ps off its intent of 0 after routing, over the 20 ps
       limit: the second round of attachment on the global routes took every group off by more than 6 ps,
       and moved this one from 15.5 to 39.9 ps off.
     - high
     - The grade attaches again only the groups off by more than 15 ps, in up to four rounds on the global
       routes (N2).
     - the grade's offset table (N2)
   * - SG7
     - The offset table refused the plan's list: the grade's reason file had no line for the two new patterns.
     - medium
     - No new pattern (SG1); the grade's reasons cover its four patterns.
     - the grade's offset table and its failing case ``no_reason``
   * - SG8
     - The plan said the ranks' and the results' own feedback would not move; offset buffers on 3 and 49 leaf
       nets move registers of one group apart (``rank_pairs[2]`` to ``rank_pairs[4]`` from 110.2 to 93.0 ps).
     - low
     - No register offset (SG1).
     - none needed
   * - SG9
     - Figures of the plan that A1 does not hold: 8 failing pick endpoints against 6 rank registers, queue
       entries and count state still failing under the plan, and no A1 row for engine 3's results.
     - low
     - The plan's text replaced by the applied one (specification, Scheduled offsets of the grade).
     - none needed
   * - EC1
     - The scratch session of the reroute has no constraints, so the router took the four clock-gate nets of
       g1200 that cross the corridor for signals and moved them from M6 and M7 to M4 and M5 (30 to 42% more
       resistance); the flow's worst ``clk_core`` hold at FF fell from +9.2 to +7.3 ps, on an output buffer
       scan path under those nets.
     - high
     - The clock nets among the rerouted nets are held to M6 and M7; the flow's reading is back at +9.2 ps.
     - sign-off of ``lodm_top_g1200_eco1``, its ``clock_skew`` and offset table (runs/eco1.rst)
   * - EC2
     - Nothing in the ECO noticed a net sent the long way round; the largest growth was 7.1 um (base) and
       5.9 um (g1200), seen only by reading.
     - medium
     - Each rerouted net is held to its released length plus a tenth and 5 um, and the stage stops when one
       grows by more than a quarter and 10 um (``lengths.txt``); ``make signoff`` times every rerouted net
       before and after on both sign-off extractions.
     - the ECO stage and ``nets_eco1`` of ``make signoff``
   * - EC3
     - The abstract's obstructions beside the corridor are wider than the layer's width, so a chip router keeps
       the 72 nm wide-metal spacing from them and loses outer tracks: 12 or 13 of 16 usable on M6 and 12 on M7.
     - high
     - Within 80 nm of the corridor the obstructions carry the layer's width as their design-rule width; the
       read-back fails on an edge without it.
     - hand-off read-back, case ``lef_corridor_edge_wide``
   * - EC4
     - A drop from an M7 track to M5 needs a free M6 spot, which the corridor keeps only at its M6 rows, so the
       M7 tracks add no reach that the rows lack.
     - medium
     - The integration notes say how the monitor is reached: from the M6 rows by VIA56 anywhere over the
       keep-out, and from the M7 tracks by VIA67 where they cross the rows; the M7 tracks stay as the chip
       asked for them.
     - integration notes, Keep-out (no run)
   * - EC5
     - The corridor check held every shape to the layer's spacing, so a wide shape 48 nm from a track passed
       where 72 nm is needed; the router's filter left every held-wire violation against an obstruction
       uncounted, whatever its rule.
     - medium
     - The check takes each shape's spacing from the layer's spacing table; the filter leaves only end-of-line
       and corner violations at an obstruction's end. End-of-line and corner rules at the corridor's ends are
       not held by the check and are stated for the chip.
     - ``make test-eco-corridor``, case ``wide_strap_beside_m6``
   * - EC6
     - Block wires run at the minimum spacing on the tracks beside the corridor (18.6 um of them in the base
       grade, a clock-gate net in g1200), and sign-off sees none of the chip's wires.
     - medium
     - The integration notes state the coupling assumption (quasi-static signals in the corridor, or shields
       on its outer tracks).
     - integration notes, Keep-out (no run bounds the coupling)
   * - EC7
     - The corridor lies on the block's own track grid, and the die's sides are no multiples of the 64 nm
       pitch, so a mirrored placement moves it off the chip's tracks; the notes did not say so.
     - medium
     - The integration notes ask for an unrotated placement with the origin on the chip's track grid.
     - integration notes, Keep-out
   * - EC8
     - The plan gave the straps beside the corridor as one 0.7 um strap each; they are pairs of 0.288 um straps.
     - low
     - The corridor file and the notes give the straps' edges.
     - none needed

Compact derivative
------------------

The plan of the compact derivative was reviewed the same way, D1 to D4 on the plan's text and C1 to C4 on the
compact partition's first routed layout and on the compact top's floorplan and first global placement. Figures
were read from those databases with the layout tool. Rows whose cover is a run not yet made say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The partition's east edge carries 405 pins on M4 at two tracks (0.096 um). A 37.26 um edge gives 372
       positions with the corner clearance, so pin placement stops at the height that a square core would take.
     - high
     - The partition keeps its 142 rows (40.5 um edge) and takes the area from its width (61.938 um). The
       198 um column then sets the top's core height.
     - compact partition's first routed layout: 405 east pins from 0.780 to 39.660 um, 405 of 406 positions
   * - D2
     - The released bank placement, run on the compact core, takes the east column because 22.9 um passes its
       22.2 um width test. Bank 5 then drops onto bank 7 (0.42 um apart against 1.0 um of halos), and the north
       and south stacking pitch rounds down to 128 rows, so halos overlap by 0.04 um.
     - medium
     - The variant sets the odd banks north and south of the keep-out by the plan. The stacking pitch was
       rounded up to whole rows (Q1); after the first global route the pairs stand in rows instead (C5), each
       row's western bank four sites clear of its neighbour's pin halo.
     - floorplan check on the compact floorplan (28 items, no overlap); case ``odd_row_crowded`` (a row
       crowded by 0.5 um, refused); sign-off IR of the compact top (Q3)
   * - D3
     - Of the top's own area about 9,450 um2 takes no logic. At 62% own area the logic starts at 68% of what is
       left and would route near 84%, against 65% in the release.
     - medium
     - The top starts at 60% of its own area, with pin halos trimmed to 2.0 um and the strips shrunk with the
       margin, and the routed logic density is the figure to watch. The 38,000 um2 goal is kept.
     - compact baseline record: Q1 and Q2 (area left to logic 15,382.9 um2, 72.1% placed and 73.7% routed,
       overflow map, stages at placement)
   * - D4
     - A placement density of 0.66 below the partition's 68% start stops global placement.
     - low
     - The compact partition's placement density is 0.74.
     - compact partition's global placement (minimum feasible density 0.7117) and route (74.9% of the core)
   * - C1
     - The bumps centred on the compact core give VDD 16 bumps (columns at 16.6, 66.6, 116.6, 166.6 um, rows at
       13.8, 63.8, 113.8, 163.8 um) and VSS 12 (columns at 41.6, 91.6, 141.6 um), against 20 and 16 in the
       release, for the same load. The released top's sign-off drop was VDD 1.69% (10.6 mV) at 181 mW.
       Scaled by the current a bump carries, the compact top's drop is about 2.1% VDD and 1.5% VSS, against
       2.0%. This is an estimate, not a run. The plan's "within about 21 um of a bump column" holds only for a
       bank's near edge: the odd banks' western macros span 20.0 to 28.4 um from the VDD column at 116.6 um.
       In the style of the specification's mesh figure their column costs 6.34 mA x 1.2 ohm x 24.2 / (2 x
       34.83) = 2.6 mV (0.42%), against 2.3 mV in the release.
     - high
     - Measure the static IR on the compact floorplan with the release's sign-off power before placement. If
       VDD is above 2.0%, change the bump pattern or the grid (for example an offset that gives VDD the rows and
       columns nearest the east-edge loads) and state the count per rail in the specification.
     - sign-off IR of the compact top and the own check at the specification's macro power (Q3; README,
       Compact derivative). No IR analysis was run on the floorplan before placement.
   * - C2
     - The top's placement density stays at 0.60 while the compact top's movable cells fill 62.7% of the core
       that the placer counts. The placer raised the target itself (to 0.63, then 0.7257) and reports a minimum
       feasible density of 0.7152, against 0.6333 in the release. The plan's start of 61.6% over the area left
       to logic therefore understates the density at placement by about 10 points. The die-area goal leaves
       908 um2, so the top can step back only to 57.8% of its own area (core at most 185.5 um wide), which
       still leaves a placement density of about 67%.
     - medium
     - Set the compact top's placement density in the variant above the minimum feasible density, as D4 did
       for the partition, and judge the logic density from the placer's free area. The closure order names
       57.8% as the lowest start within the goal.
     - the compact top places at a density of 0.73 (``flow/variants/compact.mk``); Q1 and Q2 placed without
       the placer raising it; routed logic density in the compact baseline record
   * - C3
     - The floorplan check prints the area left to logic but holds it to no bound. The recorded floorplan log of
       the compact top shows -505.7 um2 (-1881.4%) and still ends with "no overlap". Its wording differs from
       the committed check's, so the log was not written by this commit. The committed check reads 15,378.3 um2
       (61.9%) on the same database, not the specification's 15,447 um2 (61.6%), and 17,357.6 um2 (55.0%) on
       the released floorplan, not 17,418 um2.
     - medium
     - The check fails when the area left to logic is not positive or when the cells take more of it than the
       plan's start allows. The specification takes both figures from the check's output.
     - floorplan check: cases ``no_area_left`` (no area left, refused) and ``logic_start_over_plan`` (a
       start over the compact plan's 64%, refused)
   * - C4
     - The corridor is set between straps modelled from the plan's pitch and offset, not read from the grid.
       In the database the M6 straps beside the corridor end at 88.521 um and start at 93.249 um (not 88.665
       and 93.393 um). On M7 the register-file stacks' straps reach into the keep-out's rows: 145.600 to
       146.912 um by 4.6 um from each side, and 147.756 to 148.300 um and 150.456 to 151.000 um by 0.545 um.
       The clear span on M7 beside the corridor is 2.156 um, not 9.5 um. Every obstruction is still clear of
       every strap, by at least 1.697 um on M6 and 0.408 um on M7.
     - low
     - The floorplan check tests the 32 obstructions against the M6 and M7 supply shapes of the database after
       the grid. The corridor file and the specification give the straps' edges read from the database.
     - the corridor's tracks against every M6 and M7 supply shape of the floorplan's grid
       (``flow/lodm_top/corridor_straps.tcl``, run with every compact floorplan; case ``m6_on_strap``
       refused); the corridor check on the compact routed top (Q3)
   * - C5
     - Found at the first global route of the compact top (Q1), after the review: with the keep-out between
       them, the two odd-bank stacks made one wall from 9 to 173 um of the core's height, 22 um wide, between
       the read logic and the east edge. Over the register files only M6 runs horizontally, between their
       supply straps, so the output buffers' nets to the fabric ports overflowed there: 1,705 tracks, 1,291 of
       them on M6, against 234 in the release.
     - high
     - Each pair of odd banks stands side by side in one row on the first row clear of the keep-out, north
       and south of it, which leaves the core's south 43 um and north 63 um free across.
     - compact baseline record, Q2: overflow 135 tracks; routed with 0 DRC markers

Checked and found correct
~~~~~~~~~~~~~~~~~~~~~~~~~

- Outlines. The partition's die is 61.938 x 40.500 um (2,508.5 um2, goal 2,560 um2, which holds down to a 66.6%
  start) and the top's 183.168 x 202.500 um (37,091.5 um2, goal 38,000 um2).
- Pins of the partition, from its routed layout. The east edge holds 405 on M4 from 0.780 to 39.660 um at
  0.096 um, the west edge 131 on M4 over the same span, and the south edge 9 on M5.
- Pins of the top, from its first global placement. Each slice's 132 lie on M4 within its partition's span
  (slice 0 from 159.852 to 199.500 um). Each fabric port's 137 lie on M4 at 0.096 um within its quarter, using at
  most 47.2 of its 50.6 um. The 86 north pins lie on M5 from 69.036 to 181.164 um, east of the column, and the 35
  scan pins on M5 from 8.556 to 176.844 um.
- Keep-out at 134.034 to 159.034 um by 78.625 to 103.625 um, 23.05 um from the core's east side, with a hard
  placement blockage, obstructions on M1 to M5 and 93 rows cut.
- Column. The partitions stand at x = 5.088 um with channels of 11.964 um. The core keeps 1.080 um above slice 0
  and 1.368 um below slice 3, where slice 3's nine south pins leave on M5.
- Halos. The floorplan check passes on the compact floorplan with pin halos of 2.0 um (28 items, no overlap). The
  odd-bank stacks leave 1.200 um (banks 1 and 3) and 1.248 um (banks 5 and 7) between macros against 1.0 um of
  halos, and their halos clear the keep-out by 0.131 um (bank 3) and 0.221 um (bank 5). After the M5-track moves
  (16 register files moved) the stack pitch is 34.800 and 34.848 um, not exactly the planned 34.830 um, with
  every halo still clear.
- Corridor extent. The 16 M6 obstructions run from 134.034 um to the east edge inside the keep-out's rows, and the
  16 M7 obstructions span 78.625 to 103.625 um.
- Hold. The compact partition routed with 486 hold cells, 40.3 um2, 2.36% of its cell area (release 377, 1.91%),
  against 8%, and hold slack of +9.0 ps (``clk_core``) and +9.6 ps (``clk_sl``) at FF. In the released top 195 hold
  cells (11.5 um2) sit on the 2,720 register-file inputs, at most 70 on one macro and two in a chain, well within a
  2.0 um pin halo (67.2 um2 a bank macro). At the partition's ratio of 1.24 the compact top would use about 2.2%
  of its cell area for hold against 10%, an estimate from the released top's 1.80%.

The halo and stack figures above are those of the stacked floorplan (Q1); the rows that replaced the stacks (C5)
are held by the same floorplan check.

Not worked through: the top's abstract over the keep-out and the corridor (not yet built), the write-clock offsets
of the compact placement, the crossbar's congestion (no global route yet), and the grid's warnings on the compact
floorplan (rails without vias up beside 8 register files, as beside 12 in the release, M2 to M5 vias removed at
110.158 um beside bank 2, no M5 to M6 via at 145.872, 104.050 um, and no M7 VDD strap in the strip below slice 3).

Low-power derivative
--------------------

The plan of the low-power derivative was reviewed the same way. P1 to P5 were found on the plan's text and changed
it before any RTL was written. L1 to L5 were found later, before the first placed top, on the register-file gates
and their clock tree as they stand at commit 1562247, and on the class-2 gates of the partition, the engines and
slot list, and the scheduler and output side as far as they had been written. Timing figures come from R13's
sign-off of the compact top, from its timing facts and activity and from its routed layout read again with the
timer at SS for the tree's nets and the context read path. Cell figures come from the kit's Liberty tables with
the wires left out, and are marked as estimates. Rows whose cover is a run not yet made say so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - As first planned, the offset setup takes every register-file clock pin off its net and the repair hangs each
       pin on an ungated buffer of its own. ``u_bank0_lo.u_macro/wclk`` then ends on the free tree, the 24 gates
       drive nothing and the top stays near 175 mW against the goal of 100 mW. Left on its gate, the kit's smallest
       gate into a bank's two 25 fF pins takes about 310 ps at SS with a 650 ps transition.
     - high
     - Each gate drives its pins through a buffer sized for them. The gates' clock pins are the offset sinks,
       attached after the tree at the pins' intent and judged at the pins, again after setup repair and on the
       global routes. The offset table holds every pin to a gate (6fbb392).
     - offset table of the routed low-power top L7 (every pin behind its gate, within 15.4 ps at SS and 12.3 ps at
       FF); sign-off power of L7 with 100% of 289,909 pins annotated, the bank write clocks at 1.995 mW a pair; gated activity at the macro pins in sign-off
       power; case ``test-offset-table-gates`` (all 40 pins of the compact top refused, 1562247). The slew at
       the pins is not covered (L1).
   * - P2
     - The context memory's read enable, ``operation_issue & ~read_collision``, comes late out of the issue
       selection and the result compare (64.2 ps at SS in R13). The issue of one cycle depends on the one before,
       so a registered copy needs two selections in one cycle or a new stage in the context loop.
     - high
     - The read gate takes ``jc_apply | (running & round_open & |mask)``, the issue condition without its space
       and collision terms, from registers. The macro keeps its exact enable and the loop is unchanged. An
       assertion beside the gate restates its enable.
     - ``make test-lp-gates``, case ``context_read`` (caught); the sign-off bench with that case applied (all 12
       runs stop on the assertion); setup at SS on the gate enables of the routed top L7, +116.7 ps for the
       register-file gates, the context loop +28.8 ps (path classes, low-power closure record)
   * - P3
     - The request-queue entries (4 x 12 x 22 = 1,056 flops) load on ``grant_head`` and ``grant_second`` from the
       four-step pick, which kept 8.5 ps on the compact placement. At a gate that enable is due about 80 ps before
       it is due at the D pins.
     - high
     - Gate enables come from registers, or from a registered superset of the load where the exact one is late
       (queue entries: ``count != 0 | enqueue_valid``, with the select kept on D). None comes from the pick, the
       context loop or ``fpN_ready``.
     - setup at SS on every gate enable by path class, gate enables being classes of their own, in the closure
       record: L7 routed, flop-gate enables +86.7 ps setup at SS and +59.7 ps hold at FF, the pick +19.5 ps
   * - P4
     - ``client_enable[127:0]`` resets to 0 and loads only on its APB write. Gated by that write alone, it gets no
       clock during ``rst_core_n``, so a core reset in traffic keeps the old enables and a power-up reset leaves
       them unknown, while every register resets by the interface specification.
     - high
     - Every new enable of a register includes its domain's synchronized reset (``~rst_n_sync | load``).
     - bench ``resets`` and ``resetsweep``; four-state run on the low-power RTL (passed at 6fbb392, register-file
       gates only)
   * - P5
     - Tying the macros' enables high breaks the macro model, which returns inverted data when an enabled write
       meets a read of the same entry. Banks 2s and 2s+1 share their slice's write address, so ordinary traffic
       fails. A checker beside the bench is a bench that the mutant check does not count, with one mutant in hand
       at the top (27 of 30 against 26).
     - medium
     - The macros keep their enables. The bank and context-write gates take the very register that enables the
       macro (``bw_we``, ``bank_read_enable``, ``result_valid``). A gate with logic of its own has an assertion
       beside it that restates its enable, and a patch in ``tests/cases/lp_gates/`` that forces the enable on. The
       derivative is selected by a define in its design file, since the bench sets no parameter.
     - ``make test-lp-gates`` (35 cases caught); mutant check: ``lodm_slice_lp`` 30 of 30, ``lodm_top_lp`` 24 of
       30 with the locked testbench (pending), 27 of 30 with the extra bench (M3, ``runs/lp_mutants.rst``)
   * - L1
     - The gate's buffer is BUFx6f into a bank's two 25 fF pins, 10.9 um apart, and BUFx4 into a context pin. By
       the kit's tables (estimate) that gives about 115 ps at SS and 75 ps at TT at a bank's pins, and 89 and 58 ps
       at a context pin, against sign-off's clock-pin slew limit of 60 ps at TT. Sign-off's slew check counted
       15,962 pins in R13, the flops alone (15,874 on ``clk_core`` and 88 on ``clk_apb``), and its electrical check
       holds a macro pin only to the macro view's 227 ps. Nothing holds these pins to 60 ps, although P1 named that
       limit. In R13, with a buffer for each pin, they reached 81 ps at SS and 53.5 ps at TT.
     - medium
     - Size the gate's buffer for its pins at TT (BUFx12 gives about 46 ps at a bank's two pins, BUFx6f about 40 ps
       at one). The offset table reports every register-file clock pin's slew at TT and fails above 60 ps.
       Done (7e081e9): BUFx12f into a bank's pins and BUFx6f into a context pin; the offset table gives each pin's
       slew at SS, which is above its slew at TT, and refuses one over 60 ps; a trim of the gate's buffer keeps
       the slew within 50 ps at SS.
     - offset table of the routed low-power top (low-power closure record); case ``test-offset-table-gates``
       (every pin of the compact top refused at a 20 ps slew limit)
   * - L2
     - The attach step sizes only the buffer in front of the gate, which drives the gate's 2 fF clock pin. There the
       six sizes span 27 to 40 ps at SS, against 44 to 96 ps into a 25 fF macro pin, so the error is left to the tree
       net tapped. On R13's tree no net within the 70 um radius of banks 4 to 7 and context memories 2 and 3 lies
       between 66 and 113 ps at SS. With the gate at 37 ps into 2.2 fF and BUFx6f at 71 ps (estimate), a -60 ps write
       clock there needs a tap at 83 to 96 ps, and the best taps leave errors of about -17 ps, or +17 to +21 ps,
       against the 6 ps tolerance. In the north the best is +6 ps. The gate's output wire moves the chain as much
       (ICGx1 takes 37 ps into 2.2 fF, 51 ps into 4.2 fF and 75 ps into 8 fF), and the gate's buffer is put at the
       pins' mean, which for a bank lies over one of its macros, so the placement of the gate and its buffer decides
       the error. At FF the chain's cells run at 0.52 of their SS delay (148 to 77 ps) while the table scales the
       intent by the mean ratio (0.584 in R13), so a gated pin comes about 10 ps early at FF. A write clock 17 ps
       early at SS is then about 20 ps early at FF. The flow stops on none of this, and only the routed offset table
       fails.
     - medium
     - Place the gate's buffer beside the gate, so that the gate's output wire is short and known. Give the step
       a delay range for gated groups (the kit's HB1 to HB4 take 56 to 98 ps into the gate's pin at SS, estimate).
       Judge each gated group at SS and FF, and stop the clock-tree step when a group stays more than 20 ps off
       its intent at either corner.
     - attach lines of the first low-power clock tree; offset table of the first routed low-power top at both
       corners. Done in part: each gate and its buffer stand beside the pins (b6e0d30); a gated group is sized by
       both buffers on global routes and, where still off, tries the nearest tree nets on the routes (b416998).
       The flow does not stop on a group off by more than 20 ps; the routed offset table does. Runs L1 to L5 in
       the low-power baseline record.
   * - L3
     - As written so far, class 2 puts the launch and capture registers of the closest paths behind different
       gates. Each request queue's entries, count, head bank and second candidate sit behind that queue's gate and
       the rank registers behind the pick gate. The output buffers' ``fabric_data`` and ``fabric_tag`` sit behind
       the hold gate with ``fabric_valid`` free, the engines' ``remaining`` and ``released``, where the context read
       enable starts, behind the state gate, and in the partition the published round and status registers behind
       theirs. In R13 at SS these paths kept 38.1 ps (queue 3's head bank into ``rank_pairs[1]``), 43.9 ps (queue
       0's second candidate into queue 2's entries), 73.4 ps (``fp0_data[3]``) and 64.2 ps. The port registers sat
       within 26.6 ps of the mean against the 44.4 ps of the port-skew check, and the domain spanned 64.5 ps. The
       tree builder balances gated branches against free ones only coarsely (sign-off's notes on closing), so a
       gated branch 40 ps from the free tree turns the pick into a miss and the fabric port into a port-skew
       failure.
     - medium
     - Keep the port registers (``fabric_data``, ``fabric_tag``, and the partition's ``rd_`` and ``sts_``
       registers) on the free clock, unless the first low-power tree shows them within the port-skew limit at every
       corner. Before the class-2 RTL freezes, time the pick loop and the context read enable with each gated
       branch's latency from that tree, and count paths whose ends sit behind different gates as a path class of
       their own.
     - sign-off clocks (port skew) and slack of the first routed low-power top and partition; closure record by
       path class. The port registers stayed behind their gates: L7's sign-off port skew of ``clk_core`` is 22.8 ps
       against 44.4 ps, and the pick keeps +19.5 ps routed
   * - L4
     - The APB bridge's access gate takes ``apb_psel``, an input port, into its enable, where the plan asks for
       registers. At 100 MHz with the 5 ns input budget (2 ns while shifting) the enable keeps more than 2 ns against
       the gate's 50 to 80 ps of enable setup, so this breaks the rule without a timing fault.
     - low
     - State the exception and its reason with the gate list in the specification. The bridge learns of an access
       no earlier than its select.
     - the exception stands in the specification (Low-power derivative, Idle flops); ``clk_apb`` setup in L7's
       sign-off and flat timing (+732.1 ps at SS)
   * - L5
     - The variant's settings and both of its configurations cite the specification's section on the low-power
       derivative, which does not exist yet. The derivative's offset reasons are headed and worded as the compact
       derivative's. Nothing states the 24 register-file gates, their enables and duties and their buffers, or that
       the offsets are held at the macro pins behind the gates, which the offset table and the hand-off need.
     - low
     - Write the section before the first placed top, with the gate list, the offsets behind the gates and the
       power figures as estimates, and head the reasons file as the derivative's own.
     - none needed. Done: the specification's section Low-power derivative, and the derivative's own headings and
       reasons in ``flow/variants/lp_offsets.txt`` and ``lp_offset_reasons.txt``; the section came after the first
       placed top (L1), not before it.

Checked and found correct
~~~~~~~~~~~~~~~~~~~~~~~~~

- References. Without the define, the references of ``lodm_top`` and ``lodm_slice`` are the same files byte for
  byte before the register-file gates (ee8e029) and after them (6fbb392), 4,075,242 and 304,021 bytes. With the
  define the top elaborates with 765 clock gates against 741, the 24 of the plan.
- Gates and their macros. Bank gate b takes ``slice_write_enable[b/2][b%2]`` and ``bank_read_enable[b]``, the very
  bits that enable its two macros, and each context write gate takes ``result_valid``. The context read gate's
  enable contains the macro's read enable, because ``operation_issue`` is ``jc_apply`` or a group issue of a running
  engine in an open round with a live mask.
- Enable setup at SS. In R13's sign-off the enables kept 479.4 ps at the macros for bank writes (slice 3 into bank 7),
  461.2 ps for bank reads and 448.1 ps for context writes. A gate sees its clock earlier than its pins by itself and
  its buffer (about 108 ps at SS, estimate) and needs 50 to 80 ps of enable setup against the macro's 50 ps, so each
  of these keeps more than 300 ps. The context read enable's worst path at the macro (64.2 ps, engine 0, from
  ``released[9]``) ends in the lowest-index select and the compare of ``issue_client`` with ``result_client``. The
  gate's enable leaves both out, and from the same launch (Q at 379.6 ps) its AND, 32-bit OR and two gates leave about
  250 ps (estimate). P2's 55 ps was the cost of a gate on the exact enable. Should the routed path class show less,
  ``jc_valid | round_open`` is a superset one gate from registers. ``round_open`` was high on 0.34 to 1.36% of the
  workload's cycles in R13, against 0.69% for engine 0's read enable.
- Hold at FF. In R13 the enables held the macros by at least 17.6 ps (bank 7's read enable). At a gate the hold
  requirement is negative (-16 to -29 ps at FF in the kit's table) and the gate's clock runs about 53 to 57 ps ahead
  of its pins', so every enable holds its gate by more than it holds the macro. The macro pins keep their latency at
  SS, so the hold at the macro inputs does not move there (FF in L2).
- Resets. The register-file gates leave the reset out of their enables, and rightly, because a macro holds no reset
  state and its enables reset low. Every gate therefore closes at the first core edge of a reset, in traffic or at
  power-up. The four-state run on the low-power RTL at 6fbb392 passed (349,610 samples of control outputs, none
  unknown, 1,366 bank writes). Every class-2 enable read includes its domain's synchronized reset.
- Scan. Every register-file gate takes ``scan_en`` on its test enable, which the shift constraints hold high and the
  functional ones low. No flop sits behind a register-file gate, and the chain stitching traces a flop's clock back
  through gates.
- Assertions. The sign-off bench passes on ``lodm_top_lp`` (12 runs, 446.3 Gb/s out). Built as sign-off builds it, the
  bench evaluates the design's assertions. With the context read enable forced on (``context_read.patch`` on a copy),
  all twelve runs stop on that gate's assertion. ``make test-lp-gates`` passes at 6fbb392.
- Power arithmetic. At the workload's duties (bank writes 33%, reads 3.4%, context ports about 1%) and 3.03 mW for
  each clock pin, class 1 removes about 32, 47 and 24 mW, as the plan's 79 and 24 mW.

Not worked through: the routed timing, power and IR of the low-power top (no layout yet), synthesis and timing of
the class-2 units, the mutant check on ``lodm_top_lp`` and ``lodm_slice_lp``, equivalence of the gated netlists (no
netlist yet), the hold-buffer share after class 2, and the four-state run with the class-2 gates in it.
