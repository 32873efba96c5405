LODM integration notes
======================

LODM is delivered as the hardened block ``lodm_top`` (197.586 x 217.620 um), which holds four copies of the
hardened partition ``lodm_slice`` (72.252 x 40.500 um) in a column on its west edge and 20 register files. Chip
integration sees ``lodm_top`` only. The partition's views are handed off as well, because the top's flat
netlist, its GDS and any flat timing run need them.

Ports, registers and the behaviour at them are specified in the interface document, and the function, clocks
and resets in the specification. These notes give what placing and timing the block needs. Every figure here
comes from the release run R10 of release 1.2 (release record): ``make release`` from a clean checkout, which
rebuilt both levels to the same layouts as release 1.0 (run R5, sign-off runs B14 and F10), signed them off
again, and then made and signed off ECO 1 on the top, whose layout the hand-off now comes from (see Keep-out).
The ECO changed wires and vias only, so every figure of the cells, the clock tree and the pins is the released
layout's; where a timing figure differs, both are given. "Hand-off" names the read-back checks of ``make
handoff`` in that run.

Pins and budgets
----------------

Every signal pin is on M4 (west and east edges) or M5 (north and south edges). Port delays count from the mean
clock arrival at the block's own registers of the port's clock, not from the clock pin, so the block's insertion
is part of the budget (see Clocks). Inputs are constrained with a BUFx2 driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 22 22

   * - Edge
     - Ports
     - Clock
     - ``func``
     - ``shift``
   * - west
     - ``slN_data[127:0]``, ``slN_valid``, ``slN_sof``, slice 0 northmost, each beside its partition
     - ``clk_slN``
     - input 460 ps
     - input 460 ps
   * - west
     - ``clk_slN``, ``rst_slN_n``
     - 
     - clock, reset
     - clock, reset
   * - east
     - ``fpN_data[127:0]``, ``fpN_tag[6:0]``, ``fpN_valid``
     - ``clk_core``
     - output 400 ps
     - output 400 ps
   * - east
     - ``fpN_ready``
     - ``clk_core``
     - input 445 ps
     - input 445 ps
   * - north
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - ``clk_apb``
     - input 5 ns
     - input 2 ns
   * - north
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``
     - ``clk_apb``
     - output 5 ns
     - output 2 ns
   * - north
     - ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``
     - 
     - clock, reset
     - clock, reset
   * - south
     - ``scan_in[16:0]``, ``scan_out[16:0]``
     - per chain
     - 400 ps in and out
     - 2 ns in and out
   * - south
     - ``scan_en``
     - static
     - held at 0
     - held at 1

The edges hold 528 (west), 548 (east), 86 (north) and 35 (south) signal pins, 1,197 in all (hand-off). The
minimum delay of every budget is 0. ``apb_paddr[1:0]`` and ``apb_penable`` are not read (the interface
document, top ports); their pins stand at the north-east and north-west corners.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 20 18

   * - Clock
     - Period
     - Entry
     - Insertion SS (timing model)
     - Insertion TT / FF (timing model)
     - Limit
   * - ``clk_core``
     - 888.9 ps
     - north edge
     - 268.0 to 341.0 ps
     - 196.9 to 247.5 / 156.4 to 195.0 ps
     - 595 ps
   * - ``clk_sl0`` .. ``clk_sl3``
     - 1142.9 ps
     - west edge, at the slice
     - 162.0 to 185.6 ps
     - 118.3 to 135.8 / 93.2 to 107.5 ps
     - 350 ps
   * - ``clk_apb``
     - 10 ns
     - north edge
     - 108.4 to 116.2 ps
     - 80.6 to 88.3 / 64.5 to 72.4 ps
     - 

The insertion columns are the minimum and maximum clock tree paths of the timing models at the smallest input
slew of their tables, without derates. With the 5% derate, flat timing reaches the last ``clk_core`` sink in
366.6 ps at SS with 62.6 ps of skew net of offsets, and every slice clock's last sink in 203.1 to 203.3 ps from its
port with 10.8 ps of skew (own check ``clock_skew_lodm_top``). Sign-off measured 43.1 ps of ``clk_core`` skew and
16.5 ps of port skew at SS. The clocks are asynchronous to each other, and every crossing is inside the block.
In ``shift`` every clock runs at 200 MHz (5 ns).

The write clocks of the 20 register files are scheduled 60 ps ahead of the mean register arrival of ``clk_core``,
for the hold that the register files want at their inputs; their read clocks and every register stay at the
mean. The offset table (``offset_table.txt`` in the hand-off) lists each of the 40 register-file clock pins with
its intended and achieved offset at SS and at FF (where the intent is scaled by the ratio of the mean arrivals),
its latency from the clock port at both corners, and the reason. Achieved at SS: write clocks -65.9 to -46.7 ps,
read clocks -5.3 to +8.2 ps, every pin within 13.3 ps of its intent; at FF, where the intent of the write clocks is
-34.4 ps, -41.3 to -29.5 ps and -4.1 to +9.2 ps, every pin within 9.2 ps of its intent.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own
domain, inside the block. The integrator drives them without a phase to any clock; the block bounds each raw
reset to one core period (888.9 ps) from its port to its synchronizers and checks no removal.

.. list-table::
   :header-rows: 1

   * - Reset
     - Edge
     - Minimum length
   * - ``rst_slN_n``
     - west
     - 4.6 ns (4 ``clk_slN`` cycles)
   * - ``rst_core_n``
     - north
     - 3.6 ns (4 ``clk_core`` cycles)
   * - ``rst_apb_n``
     - north
     - 40 ns (4 ``clk_apb`` cycles)

``fpN_valid`` and the APB response (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) are gated with their domain's
synchronized reset, so they fall as soon as ``rst_core_n`` or ``rst_apb_n`` is asserted, through the
synchronizer's asynchronous clear, and no word or access completes at an edge that follows the assertion. A
word that waited at a port when the core reset came is dropped.

The timing model turns the reset bounds into setup and hold checks against the clocks, because it cannot carry
an exception that ends inside the block. Those checks are tighter than the block's constraints; time the reset
ports by the constraints.

Keep-out
--------

The die's process and thermal monitor sits in a keep-out of 25 x 25 um at (145.569, 85.429) to
(170.569, 110.429) um in the block's frame, centred at 80% of the die's width and 45% of its height, among the
buffer banks. The layout holds no cell there and no shape on M1 to M5 or on the vias between them. From release
1.2 the top's layout is ECO 1 of the released layout, which keeps a corridor free of the block's wires from the
keep-out to the east edge (below). Above M5 the block's own routes and its supply mesh still cross the rest of
the keep-out (crossing report of the hand-off, written with the abstract, base grade):

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 12 12

   * - Layer
     - Direction
     - Shapes of the block over the keep-out
     - Tracks
     - Free across it
   * - M6
     - horizontal
     - 569 wire segments of 282 signal nets, 925 via shapes, 5 VDD and 5 VSS straps (0.288 um)
     - 390
     - 81
   * - M7
     - vertical
     - 680 wire segments of 305 signal nets, 943 via shapes, 2 VDD and 2 VSS straps (0.544 um)
     - 390
     - 37
   * - M8
     - horizontal
     - 4 VDD and 5 VSS mesh straps (2.0 um), 59 via shapes
     - 312
     - 88
   * - M9
     - vertical
     - 4 VDD and 5 VSS mesh straps (2.0 um), which are the block's supply pins
     - 312
     - 88

A track counts as free when no shape of the block comes closer to it than the layer's spacing over the whole
25 um. Over the keep-out the abstract obstructs nothing on M1 to M5, their vias and the cell layers, and on M6
to M9 and V6 to V8 it obstructs each wire, via and strap of the block grown by its layer's spacing. The M9
straps there stay bare supply pins. Outside the keep-out every layer is obstructed over the whole die, but for
the corridor.

Corridor
~~~~~~~~

The corridor carries the monitor's signals between the chip and the keep-out. It is kept free of every shape
of the block in both grades' layouts, and the abstract leaves it open:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Layer
     - Tracks (centre lines, 0.064 um pitch)
     - Length
     - Open in the abstract
   * - M6
     - 16, y = 105.296 to 106.256 um
     - from the keep-out's west side (x = 145.569) to the east edge (x = 197.586), 52.0 um, of which 27.0 um
       east of the keep-out
     - x 145.569 to 197.586, y 105.248 to 106.304 um
   * - M7
     - 16, x = 152.400 to 153.360 um
     - over the keep-out's height, y = 85.429 to 110.429 um
     - x 152.352 to 153.408, y 85.429 to 110.429 um

The rows lie between the M6 supply straps at 104.433 to 104.721 and 109.449 to 109.737 um, and the M7 tracks
west of the M7 straps at 154.000 um. No pin of the block lies on M6 or M7; the nearest fabric pin on M4 at the
east edge is 2.6 um above the rows. The open area is each layer's clear area: the outer tracks' wires grown by
the layer's spacing (0.032 um). Within 80 nm of it the abstract writes its obstructions with the layer's width
(0.032 um) as their design-rule width, so that the chip's router keeps only the minimum spacing from them; the
block's shapes beside the corridor are held to the spacing that they need, 0.072 um for a shape wider than
0.033 um (corridor check, ``eco/corridor_check.py``).

The chip's wires may use the corridor as follows:

- M6, on the 16 tracks, at the layer's width, in the preferred direction and on the track grid, from the east
  edge to any point along the rows, over the keep-out included. Inside the keep-out a VIA56 can drop from any
  track to M5, and M1 to M5 are open over the whole keep-out, so every pin of the monitor can be reached from
  the rows.
- M7, on the 16 tracks over the keep-out, joined to the M6 tracks by VIA67 where the two cross
  (x 152.400 to 153.360, y 105.296 to 106.256 um). Elsewhere over the keep-out a drop from M7 needs a free M6
  spot, which the layout leaves in places (81 free M6 tracks across the keep-out) but does not keep.
- At the corridor's ends (its west end at x = 145.569 and the M7 tracks' ends at the keep-out's edges), the
  chip's wires must meet the end-of-line and corner rules against the obstructions there.
- The block is to be placed unrotated, with its origin on the chip's M6 and M7 track grid (tracks at 16 nm plus
  a multiple of 64 nm), so that the corridor's tracks are the chip's. Its sides (197.586 and 217.620 um) are no
  multiples of 64 nm, so a mirrored placement moves the tracks off the grid.

Coupling. Sign-off timed the block with the corridor empty: it sees only the block's own wires. The corridor's
outer tracks have block wires at the minimum spacing on the next tracks over parts of their length (18.6 um on
M6 at y = 105.232 in the base grade, a fabric port net among them; 17.6 um at y = 106.320 in g1200, a
clock-gate net among them), and block nets cross under the rows on M5 and over them on M7. The block assumes
that the corridor carries the monitor's quasi-static control and readout, whose switching is rare and slow
against ``clk_core``. For faster signals the chip should tie the outer track on each side to ``VSS`` as a
shield, which leaves 14 tracks, and time the block's neighbouring nets with its own wires in place.

The monitor's supply stays as before: if the monitor runs from the block's ``VDD`` and ``VSS``, the chip can
drop a via stack from an M9 supply pin over the keep-out to M5 wherever M8, M7 and M6 leave room. Under the VDD
straps 3,646 crossings of an M7 and an M6 track are free on M6, M7 and M8, and under the VSS straps 5,195
(crossing report of the base grade, without the cut spacing to the block's own vias).

Supplies
--------

``VDD`` and ``VSS`` are pins on M9 straps (abstract, hand-off), fed by bumps 50 um apart for each rail. The
sign-off configuration lists the feed points (60 for VDD, 48 for VSS) in the block's frame. The partitions
take their supply from their own M6 pins, which the top's mesh reaches from above.

The 3% static IR limit per rail is shared: 1.0% inside a partition from its M6 pins, 2.0% at the top from the
bumps to every cell, macro and partition pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Run
   * - ``lodm_slice``
     - 1.0%
     - VDD 0.40% (2.51 mV), VSS 0.32% (2.02 mV)
     - sign-off
   * - ``lodm_top``
     - 2.0%
     - VDD 1.69% (10.6 mV), VSS 1.11% (6.98 mV)
     - sign-off
   * - ``lodm_top`` at the specification's macro power
     - 2.0%, 3.0% with a partition's own drop
     - VDD 1.01%, VSS 0.86%; at most 0.55% at a partition (the top's drop at its pins plus its own)
     - own check ``ir_check_lodm_top``

The sign-off figure counts the register files' own Liberty power (the kit's typical-only views) on top of the
specification's 2.0 and 0.6 mW a macro, 181 mW for the whole top. The own check gives every register file exactly
the specification's figure and every other instance its power in the workload.

Scan
----

Scan shifts with ``scan_en`` at 1 and every clock at 200 MHz; ``func`` holds ``scan_en`` at 0. The 17 chains
are stitched after placement, each on one clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 3s and 3s + 1 (partition s)
     - ``clk_sls``
     - 1,377
   * - 3s + 2 (partition s)
     - ``clk_core``
     - 451
   * - 12 to 15
     - ``clk_core``
     - 3,967 or 3,968
   * - 16
     - ``clk_apb``
     - 80

Chain lengths are from the chain files of the release run; its own check ``scan_shift`` shifted through all 3 + 17
chains (28,770 flops). The tester drives ``scan_in`` 2 ns after the
edge and strobes ``scan_out`` 2 ns before the next one. The APB ports take the same 2 ns budgets in ``shift``.

Registers
---------

The fields and the outcome of conflicting requests are in the interface document (Registers, Where requests
meet). Every register is 32 bits wide at a byte address, bits 1:0 are ignored, and an access completes in its
fourth access cycle (``apb_penable`` high), five ``clk_apb`` cycles with the setup cycle, when the core is running.
An address that is not listed completes with ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10

   * - Address
     - Register
     - Access
   * - 0x000
     - ``ID`` (0x4C4F444D)
     - RO
   * - 0x010, 0x014
     - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - W1C, RW
   * - 0x020 + 4s, 0x030 + 4s
     - ``SLICE_CTRL[s]``, ``SLICE_STATUS[s]``
     - RW, RO
   * - 0x040 + 32s + 4w
     - ``EXPECTED_MSI[s][w]``, w = 0 to 4
     - RW
   * - 0x054, 0x058, 0x05C + 32s
     - ``MSI_SELECT[s]``, ``ACCEPTED_MSI[s]``, ``MSI_MISMATCH[s]``
     - RW, RO, RO
   * - 0x100 + 4n
     - ``SLOT_MAP[n]``, n = 0 to 79
     - RW
   * - 0x400 + 4c
     - ``CLIENT[c]``, c = 0 to 127
     - RW
   * - 0x600, 0x610, 0x620 + 4p
     - ``PORT_STATUS[p]``, ``OVERRUN_COUNT[p]``, ``JC_ERROR_COUNT[p]``
     - RO

Cell mix
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``lodm_slice``
     - ``lodm_top``
   * - hold buffers, share of standard-cell area
     - 8% partition, 10% top
     - 1.91% (377 cells)
     - 1.80% (2,845 cells)
   * - SLVT share of cells
     - 28%
     - 0.16% (13 of 8,148)
     - 1.33% (936 of 70,363)

Views
-----

``make handoff`` writes every view into ``build/handoff`` (``HANDOFF_DIR``, or ``BUILD_DIR``/handoff) after the
final stages of both levels, then reads each one back. From release 1.2 the top's views come from the ECO's
layout (``build/lodm_top/eco1``); ``make handoff HANDOFF_TOP_LAYOUT=released`` writes them from the released
layout, as release 1.0.1 handed them off. The partition's views are the same either way; ``make test-handoff-checks`` shows each check failing on
a spoiled view (cases in ``tests/cases/handoff``). Timing models are written for both modes, ``func`` and
``shift``. The kit's extraction rules hold one process corner, so one SPEF of each level serves SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - File
     - Made by
     - Checked by
   * - ``lodm_top.gds``
     - the top's final GDS, merged with the partition's; the register files are empty cells (the kit has no
       layout for them)
     - KLayout: one top cell of the abstract's size, 4 partitions and 20 register files placed
   * - ``lodm_slice.gds``
     - the partition's final GDS
     - KLayout: one top cell of the abstract's size
   * - ``lodm_top.lef``
     - abstract written from the routed top; pins, supplies on M9, every layer obstructed but over the
       monitor keep-out and the corridor (see Keep-out)
     - layout tool: size, pins and directions against the routed database, supply shapes on M9, obstructions
       on M1 to M9 over the die outside the keep-out, nothing below M6 over the keep-out, every shape of
       the database there covered by an obstruction or a pin of its own net, and over the corridor no
       obstruction and no shape of the database on M6 and M7, with the obstructions at its edges written at
       the layer's design-rule width
   * - ``lodm_slice.lef``
     - the partition's abstract from its back end; supplies on M6
     - the same, against the partition's database, on M6 and M1 to M6
   * - ``lodm_top_slow.lib``, ``_typical``, ``_fast``
     - timing model of the routed top, one session a corner, with the partition's views and the register
       files' view of that corner, the top's parasitics, and the ``func`` constraints without port drivers
     - layout tool: pins against the abstract, arcs, corner voltage and temperature; port slacks against
       flat timing of the routed top at the same corner, within 5 ps
   * - ``lodm_slice_slow.lib``, ``_typical``, ``_fast``
     - the partition's timing views from its back end, written the same way
     - the same, against flat timing of the routed partition
   * - ``lodm_top_shift_slow.lib``, ``_typical``, ``_fast``
     - timing model of the routed top in the ``shift`` mode, written the same way from the ``shift``
       constraints, with the partition's ``shift`` views of the same corner
     - the same checks, against flat timing of the routed top in the ``shift`` mode
   * - ``lodm_slice_shift_slow.lib``, ``_typical``, ``_fast``
     - the partition's timing views in the ``shift`` mode, from its routed database and its ``shift``
       constraints, one session a corner
     - the same, against flat timing of the routed partition in the ``shift`` mode
   * - ``lodm_top.v``
     - the top's final netlist, partitions as black boxes
     - connections against the routed top
   * - ``lodm_top_flat.v``
     - the partition's netlist followed by the top's
     - connections against the routed top with the partition's database joined in under each copy
   * - ``lodm_slice.v``
     - the partition's final netlist
     - connections against the routed partition
   * - ``lodm_top.spef``, ``lodm_slice.spef``
     - the back ends' extraction
     - read in the flat timing of the model checks
   * - ``sdc/lodm_top.*.sdc``, ``sdc/lodm_slice.*.sdc``
     - the files that the sign-off configurations name for ``func`` and ``shift``, with the files that they
       source
     - read in the model checks of their mode

The constraint files source the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which the integrator's
timer needs in the same place or replaced by a fixed reference. ``MANIFEST.sha256`` lists every view with its
digest.

Results of the read-back in the release run R10 (``make handoff`` on 8 threads, from the ECO's layout):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - GDS, both levels
     - pass, 4 partitions and 16 + 4 register files (empty) placed
   * - LEF and Liberty, top
     - pass, 1,197 signal pins and 2,396 arc sets at each corner of each mode; over the keep-out nothing below
       M6, and all 4,233 shapes of the database on M6 to M9 and V6 to V8 covered; over the corridor on M6
       (145.569, 105.248 to 197.586, 106.304 um) and M7 (152.352, 85.429 to 153.408, 110.429 um) no
       obstruction and no shape of the database
   * - LEF and Liberty, partition
     - pass, 545 signal pins and 1,092 arc sets at each corner of each mode
   * - netlists against the databases
     - pass, with 70,387 instances and 73,476 nets (top), 102,975 and 105,392 (flat), 8,148 and 8,524
       (partition)
   * - top model against flat timing, SS / TT / FF
     - pass at 1,181 ports, setup within 0.98 / 1.20 / 1.01 ps, hold within 1.00 / 1.05 / 0.88 ps
   * - partition model against flat timing, SS / TT / FF
     - pass at 540 ports, setup within 0.21 / 0.15 / 0.15 ps, hold within 0.14 / 0.08 / 0.10 ps
   * - top ``shift`` model against flat timing, SS / TT / FF
     - pass at 1,181 ports, setup within 0.98 / 1.20 / 1.01 ps, hold within 1.00 / 1.05 / 0.88 ps
   * - partition ``shift`` model against flat timing, SS / TT / FF
     - pass at 540 ports, setup within 0.21 / 0.15 / 0.15 ps, hold within 0.14 / 0.08 / 0.10 ps

The models' port checks carry the block's 5% derate already, while their clock-to-output arcs and clock tree
paths carry none and take the integrator's derate like any cell delay. With the block's derates applied on both
sides, the models matched flat timing as above. With no derate applied to the model, the top's output ports
read up to 31.6 ps more slack at SS than flat timing of the derated block, so the integrator must derate the
model's cells as the block's constraints do (5% either way). A model holding the wrong corner's delays was off by tens of picoseconds at
most ports (case ``model_fast_from_slow``, and ``shift_model_fast_from_slow`` for the partition's ``shift``
model), so 5 ps separates the two.

The ``shift`` models hold the same cells and wires as the ``func`` ones, so their arcs differ only where the
modes' constraints differ: the minimum period and pulse width checks at the clock pins, and the reset and
crossing bounds. They take the ``shift`` constraints of the hand-off, with every clock at 200 MHz and
``scan_en`` held at 1, and their port checks were compared against flat timing of that mode. Time each mode with
its own model and constraint files.

Speed grade 1.2 GHz
-------------------

The grade ``g1200`` is the same block for a chip bin whose ``clk_core`` runs at 1.2 GHz (833.3 ps, specification,
Speed grade 1.2 GHz). Its pins, edges, budgets, resets, keep-out, supplies, scan chains and registers are those
above, with the core period and the reset and crossing bounds at 833.3 ps. Its outlines are the base grade's, so
the two grades are placed alike. ``make handoff GRADE=g1200`` writes its views into ``build/g1200/handoff``, with
the same checks, and its offset table lists the register files' clock pins at the same intents (write clocks
60 ps early). The grade's figures are in the README and its run records; they are not repeated here.

Compact derivative
------------------

The compact derivative (specification, Compact derivative) is the same block on smaller outlines: the same
ports, budgets, clocks, resets, scan chains, registers and interface as above, with its own floorplan. ``make
handoff VARIANT=compact`` writes its views into ``build/compact/handoff`` with the same read-back checks; its
top's views come from its own routed layout, with the monitor's corridor designed into the floorplan. Figures
are from the recorded run Q3 (commit aa40b14) unless named otherwise.

Outline and placement
~~~~~~~~~~~~~~~~~~~~~

- Top die 183.168 x 202.500 um (37,091.5 um2), origin at its south-west corner. Its M6 and M7 tracks start
  0.016 um from the origin at a 0.064 um pitch (3,164 rows on M6, 2,862 columns on M7). A mirrored placement
  moves them off the grid in either direction (the height is no multiple of the pitch, and the width's
  tracks would land half a pitch off), so the block is placed unrotated and unmirrored, with the chip's M6
  and M7 tracks at the same offsets from its origin.
- Partition (placed four times by the top) 61.938 x 40.500 um, at x = 5.088 um in the top's frame, 12 um
  channels (11.964 um between the placed instances), slice 0 north.

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Positions in the top's frame
   * - west
     - 528: each slice's 130 data and control inputs, its clock and its reset beside its partition
     - M4
     - slice 0 y = 159.852 to 199.500 um, slice 1 107.436 to 146.988, slice 2 54.924 to 94.572, slice 3
       2.508 to 42.060
   * - east
     - 548: 137 for each fabric port, port p in the p-th quarter of the edge from the north
     - M4
     - port 0 y = 151.884 to 164.940 um, port 1 101.292 to 114.348, port 2 50.700 to 63.756, port 3 36.012
       to 50.604
   * - north
     - 86: APB, ``clk_core``, ``clk_apb``, ``rst_core_n``, ``rst_apb_n``, east of the partition column
     - M5
     - x = 69.036 to 181.164 um (``clk_core`` at 132.396)
   * - south
     - 35: scan
     - M5
     - x = 8.556 to 175.020 um

The pins' positions are those of the routed layout of Q3; the hand-off LEF gives every pin.

Keep-out and corridor
~~~~~~~~~~~~~~~~~~~~~

The keep-out is 25 x 25 um at (134.034, 78.625) to (159.034, 103.625) um, centred at 80% of the die's width and
45% of its height. No cell stands there and no shape on M1 to M5. The corridor is part of the floorplan and
free of every shape of the block:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Layer
     - Tracks (centre lines, 0.064 um pitch)
     - Length
     - Nearest supply shapes
   * - M6
     - 16, y = 90.576 to 91.536 um
     - from the keep-out's west side (x = 134.034) to the east edge (x = 183.168), 49.1 um
     - M6 straps of the grid ending at 88.521 and starting at 93.249 um
   * - M7
     - 16, x = 149.072 to 150.032 um
     - over the keep-out's height, y = 78.625 to 103.625 um
     - register-file M7 straps at 148.300 and 150.456 um, which reach 0.545 um into the keep-out's rows

The abstract is open over each layer's clear area, as for the base grade's corridor (above), and the same rules
of use hold. The corridor check on Q3's sign-off DEF found 16 of 16 M6 tracks and 16 of 16 M7 tracks free, and the
hand-off's crossing report the same on the abstract's layout.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are pins on the M9 straps, fed by 16 um bumps 50 um apart for each rail, the joint array
centred on the core: VDD at x = 16.584, 66.584, 116.584, 166.584 and y = 13.750, 63.750, 113.750, 163.750 um
(16 bumps, 320 feed points), VSS at x = 41.584, 91.584, 141.584 and y = 38.750, 88.750, 138.750, 188.750 um
(12 bumps, 224 feed points). The feed points are in ``signoff/lodm_top_compact.sources.toml``. The split of the
IR limit is the base grade's: the partition's own drop within 1.0% (0.41% VDD, 0.23% VSS in its sign-off), the top's
within 2.0%. Q3's top drop in sign-off is 1.97% VDD and 1.67% VSS at 180.6 mW with the register files' Liberty
power added, its worst VDD point at (97.6, 133.7) um; at the specification's macro power (own check) 1.49% VDD and
1.35% VSS, and at most 0.657% at a partition (the top's drop at its pins plus its own). The VDD margin of 0.03%
in sign-off is the derivative's thinnest; a chip-level bump pattern that differs from the one above must be
analysed again.

Low-power derivative
--------------------

The low-power derivative (specification, Low-power derivative) is the compact derivative with its clocks gated
by use: the same outline, pins, keep-out, corridor, supplies, budgets, clocks, resets, scan chains, registers and
interface as the compact derivative above. ``make handoff VARIANT=lp`` writes its views into ``build/lp/handoff``
with the same read-back checks, from its own routed top. It is not signed off yet (README); figures are from run
L7 (layout commit dee45da) and its sign-off.

- The register files' write clocks stay 60 ps early and the context read clocks 30 ps early at the macro pins,
  now behind a clock gate each, so the offset table of the hand-off names the gate of every pin. Each pin is
  within 15.4 ps of its intent at SS and 12.3 ps at FF, with a clock slew of at most 54.4 ps at SS.
- ``fpN_data`` and ``fpN_tag`` hold their last word while ``fpN_valid`` is low, where the released design
  followed the crossbar; the interface defines them only with valid.
- The top's timing models are those of the low-power layout; its scan chains are the compact derivative's (17
  at the top, 28,782 flops), every flop behind a gate shifting with ``scan_en`` high, which opens every gate.

Power by class at SS (``make power-classes VARIANT=lp`` on L7's layout and sign-off): at the workload from the
sign-off's per-instance tables, and over the testbench's traffic window (27,583 to 29,605 ns, clients flowing)
from our own simulation of the routed netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Low-power, workload, mW
     - Low-power, window, mW
     - Compact, workload / window, mW
   * - register files, Liberty (clock pins, other pins, leakage)
     - 20.5 (clock pins 17.8)
     - 42.8 (clock pins 39.9)
     - 123.7 / 124.0
   * - register files at the specification's figure
     - 34.4
     - 34.4
     - 34.4 / 34.4
   * - four partitions
     - 7.7
     - 8.0
     - 8.6 / 9.0
   * - top's own cells
     - 6.0
     - 15.5
     - 13.8 / 18.7
   * - total
     - 68.6
     - 100.7
     - 180.5 / 186.1

Twelve ports draw 822.7 mW at the workload against 2,166.5 mW for the compact derivative, and 1,208.8 mW with
clients flowing in all of them. The static IR drop at the workload's power is 0.56% VDD and 0.53% VSS in sign-off,
and 0.62% VDD and 0.58% VSS at the specification's macro power (own check), on the compact derivative's bumps.
IR at the traffic window's power was not run: the window draws 47% more than the workload, so its drop is
higher than the figures above by an amount not computed here. The kit's register-file view charges an idle clock edge at
full energy, which a real register file does not, so the register-file saving is an upper bound and the saving
in the cells is the firm part; a chip with real register files must take their own power.

Open
----

- Both levels are signed off (SIGNOFF PASS at the release bars in R5, again in R6, and in R10 with the ECO's
  layout beside the released one). The top's hold slack at FF is +3.4 ps
  (sign-off, released and ECO) and +9.5 ps in flat timing across the hierarchy, a small margin for the integrator's own derates.
- A JC report that steps Cm by 2 through inversion is counted as bad and not decoded (specification, JC decode).
- The register files are the kit's stand-ins, with a typical view only and no layout, so the GDS holds empty
  cells in their place and their timing is the typical view derated by 10% either way at every corner.
- The models carry the reset bounds as clock checks (see Resets).
- The compact derivative's top has 0.03% of VDD margin in sign-off's IR drop (1.97% against 2.0%, Compact
  derivative, Supplies); its other figures are in the README.
- The low-power derivative is not signed off: its top's mutant check misses its bar with the released testbench
  (Low-power derivative, and the README). Its IR drop at the traffic window's power was not run.
- The top's RTL was mended four times after release 1.3 (README, Status): the engines' gating and expansion and
  the handshake outputs' resets, then the overrun after slot 13 of the slice's next round, then rounds read as the
  slices write them in a kept engine order, and last the order's rule: an engine whose least lag behind its
  slowest slice over 32 cycles is more than 20 words beyond the first engine's moves to the front. A squelched
  client's words that are not yet read are dropped, so its words stop at once (specification, Release and
  squelch). With one slice 3 rounds ahead, single 40-cycle stalls overran 6 of 48 random maps of three full ports
  in an RTL probe, so a chip that runs three ports of 25 slots with that skew has less margin than the
  specification states (README, Status). The layouts and figures in these notes are those of the released
  layouts of the earlier RTL until a release carries the mended layouts; the README's Status gives the mended
  layouts' sign-off state.
- The corridor's use by the chip (end rules at its ends, the coupling assumption and the placement on the
  track grid) is stated above and not verified here: no chip wire was drawn into the corridor and checked.
- DRC and LVS of the handed-off GDS are sign-off's (R5: 0 violations and pass at both levels); the hand-off checks
  do not repeat them.
