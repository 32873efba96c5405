ECO 1: the monitor's corridor
=============================

The chip could not reach the die monitor in the keep-out, because the top's abstract obstructs every layer
outside it and the free M6 and M7 tracks end at its edge. ECO 1 clears a corridor of 16 M6 tracks from the
keep-out's west side to the east edge and 16 M7 tracks across the keep-out, on both released tops, by wires
and vias alone. The scripts are in ``eco/`` (``make eco-top``, with ``GRADE=g1200`` for the speed grade); the
result for the chip is in the integration notes, Keep-out.

Corridor choice
---------------

Every window of 16 M6 tracks inside the keep-out's rows, and of 16 M7 tracks inside its columns, was scanned on
both released layouts for the nets with a shape within the layer's spacing of the tracks (M6 over the 52.0 um
from the keep-out's west side to the east edge, M7 over the keep-out's 25 um). Windows that hold a supply
strap were dropped. Before the first run each candidate net was timed on the released layout (flow
extraction), with its worst setup slack at SS, hold slack at FF and the class of its worst path.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - M6 window (track centres, um)
     - base: nets, clock nets
     - g1200: nets, clock nets
     - note
   * - 105.296 to 106.256 (taken)
     - 29, 0
     - 33, 4
     - between the straps ending at 104.721 and starting at 109.449
   * - 100.496 to 101.456 (tried)
     - 30, 0
     - 50, 1
     - flow reading of g1200 after the ECO: setup +42.2 ps, hold +5.5 ps at FF
   * - 102.672 to 103.632
     - 22, 0
     - 44, 2
     - fewest nets in base, many more in g1200

No M6 window inside the keep-out's rows is free of clock nets in g1200, where the output buffers' clock-gate
nets run on M6 there. One corridor serves both grades, so that the chip's wiring does not depend on the
grade. The M7 tracks 152.400 to 153.360 um (17 nets in base, 16 in g1200, no clock net) lie west of the M7
straps at 154.000 um. No net of the corridor carries a bank read address or the context loop. The crossing
nets are fabric port outputs (setup 57 to 151 ps at SS), bank read data into the crossbar (180 to 390 ps),
two pick nets (103 to 106 ps), the four clock-gate nets of g1200 and a few others.

Method
------

1. A scratch session reads the released top's final DEF. The nets with a shape in the corridor are found
   (``eco/corridor.tcl``); every other net is held, its wires and vias turned into fixed special wiring, so that
   the router moves none of them.
2. Each corridor track's wire becomes a routing obstruction, one a track, since one wide box would be kept at
   the 72 nm wide-metal spacing.
3. The found nets lose their wires and are routed again, globally and in detail, without timing, with
   antenna cures by metal only and a fixed seed on 8 threads. Each net is held to its released length plus a
   tenth and 5 um, and the clock nets to M6 and M7. The stage stops on a routing violation, except an
   end-of-line or corner violation of held wiring at an obstruction's end, and on a net that grew by more than a
   quarter and 10 um.
4. The new wiring of those nets is spliced into the released DEF (same connections and via definitions, or the
   splice stops), read into a database, and finished by the flow's last steps as a variant of its own
   (extraction, final report, GDS merge) into ``build/lodm_top/eco1``.

Runs
----

E0 (commit b4e1d4e, flow extraction only): both layouts routed with no violation, but in g1200 the router took
the four clock-gate nets for signals, since the scratch session has no constraints, and moved them from M6 and
M7 to M4 and M5. The flow's worst ``clk_core`` hold at FF fell from +9.2 to +7.3 ps on an output buffer scan
path under them. The plan's review (``doc/design_review.rst``, EC1 to EC8) found that and the missing guard
against detours, and both went into the method above.

E1 and E2 are the sign-off runs of ``signoff/lodm_top_eco1.toml`` and ``signoff/lodm_top_g1200_eco1.toml`` on the
layouts of commit 74f0651, recorded in ``runs/signoff.csv``. E1 gave SIGNOFF PASS (30 checks). E2 passed 29
checks and failed ``levels`` only: it ran in a folder of its own, and the check finds the partition's run
beside the top's run or under ``build/signoff``, where the base grade's partition stood. Power, which counts
each partition copy with its own run's figure, was 183.3 mW for the same reason. ``power`` and ``levels`` run
again from the folder that ``make signoff`` uses, beside the grade's partition run, passed both (192.6 mW,
recorded). The own checks of the top and the offset
table were run on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - base released (R6)
     - base ECO (E1)
     - g1200 released (R9)
     - g1200 ECO (E2)
   * - nets rerouted; cells added, removed, resized, moved
     - 
     - 46; 0, 0, 0, 0
     - 
     - 49; 0, 0, 0, 0
   * - setup, SS, ``func``
     - +42.3 ps
     - +41.3 ps
     - +49.9 ps
     - +50.6 ps
   * - hold, FF
     - +3.4 ps
     - +3.4 ps
     - +3.3 ps
     - +3.3 ps
   * - clock skew / port skew (sign-off)
     - 43.1 / 16.5 ps
     - 43.1 / 16.5 ps
     - 60.5 / 21.2 ps
     - 62.0 / 21.6 ps
   * - flat timing, ``clk_core`` setup SS / hold FF
     - +41.9 / +9.5 ps
     - +41.0 / +9.5 ps
     - +43.6 / +9.1 ps
     - +38.6 / +9.1 ps
   * - ``clk_core`` insertion / skew net of offsets (flat)
     - 366.6 / 62.6 ps
     - 366.6 / 62.6 ps
     - 371.2 / 62.0 ps
     - 372.8 / 63.5 ps
   * - wire length, vias
     - 749,470 um, 820,677
     - 749,276 um, 820,719
     - 768,888 um, 813,090
     - 768,863 um, 813,264
   * - IR drop (sign-off), DRC, LVS
     - 1.69%, 0, pass
     - 1.69%, 0, pass
     - 1.76%, 0, pass
     - 1.76%, 0, pass
   * - corridor check, free M6 / M7 tracks of 16
     - 3 / 0
     - 16 / 16
     - 2 / 3
     - 16 / 16

The released columns are the sign-off runs of R6 and R9 and their own checks. The worst flat path of g1200 is
the same fabric port path before and after (``u_outbuf0.fabric_data[35]`` to ``fp0_data[35]``); its buffers
beside the rerouted port nets are 5.3 ps slower. The frozen check passed on all eight kept items in both runs.

Rerouted nets, worst slack on the sign-off extraction of each layout (``make eco-nets-top``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Class
     - base, setup SS / hold FF, before and after
     - g1200, setup SS / hold FF, before and after
   * - fabric port outputs
     - worst +68.8 / +49.9 to +66.3 / +51.8 ps
     - worst +59.5 / +60.2 to +63.9 / +60.0 ps
   * - read data into the crossbar
     - worst +209.5 to +211.1 ps setup
     - worst +184.3 to +179.5 ps setup
   * - pick
     - +103.3 / +46.3 to +104.4 / +44.1 ps
     - none
   * - largest single change
     - -15.8 ps setup (port net, +121.4 to +105.6 ps)
     - -8.4 ps setup (port net, +97.7 to +89.3 ps)

The longest growth of a rerouted net was 6.4 um in base and 7.0 um in g1200 (``lengths.txt``); the four clock
nets of g1200 changed by -2.7 to +2.9 um on 162 to 193 um.

Release runs
------------

The release runs of 1.2 (release record) built the ECO from a clean clone of commit 7847966 inside ``make
release``: R10 (base grade) and R12 (g1200) each gave SIGNOFF PASS at the release bars for the partition, the
released top and the ECO's configuration, with ``[frozen]`` at 0 changes in each item. Their ECO final DEF files
equal E1's and E2's line for line, and so do the rerouted nets' tables before and after. In R12, run as
``make signoff`` puts it, ``levels`` and ``power`` of the g1200 ECO passed at once (192.6 mW).

Open
----

- No wire of the chip was drawn into the corridor and checked against the block, so the end-of-line and
  corner rules at the corridor's ends and the coupling to the block's wires beside it rest on the integration
  notes' assumptions.
- The corridor check and the abstract share one definition of the corridor; the check holds the spacing and
  the wide-metal spacing, not the end-of-line and corner rules.
