Compact derivative: baseline of the first placed runs
=====================================================

The first placed runs of both compact levels, judged at placement and global route at SS with scan flops, clock
gates, OCV and uncertainty in, against the released layouts of the base grade (R6, equal to R5; their flow
figures from a rebuild of commit 138d56e, whose final DEF files equal R6's). Each run is
``make ... VARIANT=compact NUM_CORES=8`` in ``build/compact``; the floorplan, placement and global-route figures
are the flow's own (``3_place_setup.rpt``, ``3_place_stages.rpt``, ``5_grt_summary.rpt``, the global router's
log and congestion report), and the area left to logic is the floorplan check's count on the placed and routed
databases (``flow/lodm_top/floorplan_check.tcl``).

Runs
----

- Q0, partition (commit 468cd78, 21:00): the compact partition from floorplan to GDS, 61.938 x 40.500 um at 68% and
  a placement density of 0.74. It was placed and routed before the plan's review, which then read it (design
  review, D1, D4 and the hold figures); nothing in the partition changed after it, so every later build of the
  partition is this one.
- Q1, top with the odd banks stacked (commit 3240b4f, with the offset list of 86e0793 already in the working
  tree): the plan as reviewed, the odd-round banks in two stacks in the keep-out's columns at 129 rows, placement
  density 0.73.
- Q2, top with the odd banks in rows (commit 86e0793): the same with each pair of odd banks side by side in one
  row north and south of the keep-out.

The first global placement of the top, at the flow's density of 0.60, was stopped before its detailed placement;
the review read its log (design review, C2).

Partition (Q0)
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (R6)
     - Compact (Q0)
   * - die
     - 72.252 x 40.500 um, 2,926.2 um2
     - 61.938 x 40.500 um, 2,508.5 um2
   * - placed, ``clk_core`` / ``clk_sl`` setup at SS
     - +106.2 / +359.7 ps
     - +121.4 / +363.7 ps
   * - routed, ``clk_core`` / ``clk_sl`` setup at SS
     - +99.4 / +303.6 ps
     - +104.9 / +317.4 ps
   * - routed hold at FF, ``clk_core`` / ``clk_sl``
     - +7.3 / +9.1 ps
     - +9.0 / +9.6 ps
   * - routed utilization, hold cells
     - 63.6% of 2,687.3 um2, 377 cells, 1.91% of the cell area
     - 74.9% of 2,291.9 um2, 486 cells, 2.36%

The partition's sign-off (``signoff run signoff/lodm_slice_compact.toml -j 4``, without ``--record``) passed every
check but the record, which had no row yet: setup +122.2 ps, hold +8.6 ps, 2.16 mW, ``bench_out_gbps`` 446.3.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - Released (R6)
     - Q1, stacks
     - Q2, rows
   * - placed ``clk_core`` setup at SS (ideal clocks): WNS, TNS, failing
     - -9.1, -16.8 ps, 2
     - -16.0, -58.6 ps, 4
     - -43.7, -53.4 ps, 3
   * - stages at placement: pick, context loop, context read, read address, read data
     - 14.5, 69.3, 71.6, 537.2, 217.3 ps
     - 8.5, 41.8, 5.0, 573.1, 258.9 ps
     - -8.1, 21.7, 2.8, 564.3, 265.9 ps
   * - global route, ``clk_core`` setup at SS / hold at FF
     - 
     - +34.2 / +10.2 ps
     - +24.4 / +10.2 ps
   * - global-route overflow, tracks (M2, M3, M4, M5, M6, M7)
     - 234
     - 1,705 (193, 12, 189, 8, 1,291, 12)
     - 135 (4, 24, 16, 13, 55, 23)
   * - area left to logic, placed and routed standard cells over it
     - 17,357.6 um2: 63.7%, 65.9%
     - 
     - 15,382.9 um2: 72.1%, 73.7%

The placed worst paths of Q1 and Q2 run from ``u_slice3`` ``jc_ts`` to ``u_jc_router.pending_client``: seven
buffers over the long way from the south partition, as in the release (-9.1 ps there), and met after the tree's
repair in all three. The context read stage fell from 71.6 to 5.0 ps: the context memories stand in a narrower
band, farther from the engines' result registers. The write paths kept 556.6 ps (banks) and 546.3 ps (context
memories) and the read enables of the context memories 130.9 ps, from which the offsets were derived again
(``flow/variants/compact_offsets.txt``: write clocks -60 ps, context read clocks -30 ps).

Congestion
~~~~~~~~~~

Q1's overflow lay almost all between x = 112 and 160 um: 916 tracks south of y = 44 um, 691 between 44 and
138 um, 1,291 of the 1,705 on M6. The congestion report names output-buffer nets at every edge there. In the
placement picture the output buffers (purple) fill the south half on both sides of the odd-bank stacks, the
engines (blue) the north half:

.. image:: ../doc/images/lodm_top_compact_q1_units.png
   :width: 420

The overflow map of Q1, register files and partitions in grey, gcell edges over capacity in yellow (1 track),
orange (2 or 3) and red (4 or more):

.. image:: ../doc/images/lodm_top_compact_q1_congestion.png
   :width: 420

With the keep-out between them, the two stacks made one wall from y = 9 to 173 um of the core's 201 um, 22 um
wide, between the read logic and the east edge. The register files block M1 to M4 and carry a supply stack on M5
to M7, so the horizontal wires to the fabric ports had M6 alone over the wall, between the macros' M6 straps,
and the 8 um strip below bank 7 and the 28 um strip above bank 1. The fix is in the floorplan, not in the
density: Q2 sets each pair of odd banks side by side in one row on the first row clear of the keep-out (north:
slice 1's bank over the keep-out and slice 0's to its west; south: slice 2's and slice 3's), which leaves the
core's south 43 um and north 63 um free across. Overflow fell from 1,705 to 135 tracks, below the release's 234;
what remains lies mostly west of x = 112 um beside the even banks and partitions (66 tracks), where the release
had its own. The overflow map of Q2 (``make VARIANT=compact .../congestion.png``), register files and partitions
in grey:

.. image:: ../doc/images/lodm_top_compact_q2_congestion.png
   :width: 420

The top did not step back from 60%: the overflow had a cause in the floorplan, and with it removed the routed
logic density of 73.7% over the area left to logic routed without overflow that detailed routing could not
resolve (Q2: 0 DRC markers after detailed routing).

What was not run
~~~~~~~~~~~~~~~~

- Q1's overflow map was drawn from a rebuild of Q1's floorplan at commit f6de5ff with 3 threads
  (``make VARIANT=compact TOP_BUILD=build/compact/lodm_top_q1 TOP_ODD_BANKS=north_south``), whose global route
  overflowed by the same 1,705 tracks on 1,652 gcell edges; the figures above are from Q1 itself.
- No run tried a lower starting utilization of the top; none was needed.
