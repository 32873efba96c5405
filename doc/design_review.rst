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
     - Engines 1 and 3 gate one round later, so each bank parity is shared by two engines; K = 2 and 12 output
       entries kept.
     - model sweep (all 156 maps sustained), bench ``workload``, ``r2``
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
