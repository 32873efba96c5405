Speed grade g1200: baseline of paths and loops
==============================================

Run A1 times the released layout of 1.0, as it stands, with the constraints of the speed grade g1200:
``clk_core`` at 833.3 ps with a setup uncertainty of 25.0 ps, every other clock, budget and outline as in the base
grade. Nothing was changed or rebuilt. It gives the table that an offset plan for the grade starts from: which
classes of paths miss, which loops a clock offset can mend and which need a shorter path.

Against the base grade every ``clk_core`` register path loses 55.6 ps of period and gains 1.7 ps of uncertainty,
53.9 ps in all. The port budgets do not move (ready in 445 ps, data out 400 ps before the edge), so the fabric
ports lose the same 53.9 ps. Hold does not depend on the period and stays as in 1.0.

What was read
-------------

- The routed top and partition of the release run R5 (commit 24fdbcc): the top's ``6_final.odb`` with its
  extraction ``final.spef``, the partition views that the top was built with (``slice_views``), and the partition's
  ``6_final.odb`` with its ``6_final.spef``. Both extractions equal R5's hand-off views by digest
  (``f8bedda5...`` top, ``b241249a...`` partition).
- For the comparison with sign-off, the sign-off command's own export of both layouts (``layout/final.odb``) and its
  extraction (``parasitics/SS.spef`` and ``FF.spef``, which are one file for ASAP7) from the same release run.

The scripts are ``flow/lodm_top/path_classes.tcl`` (every endpoint of ``clk_core`` by class),
``flow/lodm_top/path_loops.tcl`` (groups, loops and what each group could shift) and
``flow/lodm_slice/path_classes.tcl``, which share ``flow/common/path_load.tcl``. ``PATHS_FROM`` names the build
folder that they read, here R5's (written ``$R5`` below), and the reports go to this build::

    make path-classes-top path-loops-top path-classes-slice GRADE=g1200 PATHS_FROM=$R5 NUM_CORES=4
    make path-classes-top path-classes-slice PATHS_FROM=$R5 NUM_CORES=4

The same scripts timed sign-off's export in OpenROAD, one level at a time, for example::

    make path-classes-top GRADE=g1200 PATHS_FROM=$R5 PATHS_TOP_ODB=$R5/signoff/lodm_top/layout/final.odb \
      PATHS_TOP_SPEF_SS=$R5/signoff/lodm_top/parasitics/SS.spef PATHS_TOP_SPEF_FF=$R5/signoff/lodm_top/parasitics/FF.spef \
      PATHS_TOP_OUT=$PWD/build/g1200/lodm_top/paths_signoff PATHS_TIMER='openroad -exit -no_splash' NUM_CORES=4

The same targets with only ``PATHS_TOP_SPEF_SS`` and ``PATHS_TOP_SPEF_FF`` set time the flow's database in the
layout tool on sign-off's extraction. The tables below call the three readings the flow's (layout tool, flow
database and extraction), sign-off's extraction (layout tool) and sign-off's export (OpenROAD). The loops took
20 s in the layout tool and 48 minutes in OpenROAD.

Every session loads SS and FF together, with the extraction read before the constraints. The first version of
the class script read the constraints first, so the port budgets took their reference register from latencies
without wires. That cost the port class 9 ps at SS (``fp3_ready``: +34.4 ps then, +43.4 ps now at the base
grade), and it is why the F10 record lists the port class as the worst.

Agreement with sign-off at the base grade
-----------------------------------------

.. list-table:: Worst setup at SS, base grade (888.9 ps)
   :header-rows: 1

   * - Reading
     - Top ``clk_core``
     - Partition, core registers
     - Partition, outputs
   * - sign-off, R5
     - +42.3 ps
     - +205.0 ps
     - +115.0 ps
   * - layout tool, flow database and extraction (``make``)
     - +35.0 ps
     - +186.8 ps
     - +100.7 ps
   * - layout tool, sign-off's extraction
     - +41.9 ps
     - +195.1 ps
     - +101.5 ps
   * - OpenROAD, sign-off's export and extraction
     - +42.3 ps
     - +205.0 ps
     - +115.4 ps

Every reading of the top has its worst path on the path that sign-off names,
``u_scheduler.g_queue[0].u_queue.head_bank[3]`` to ``u_scheduler.rank_pairs[2]``. Of the top's 7.3 ps below
sign-off, 6.9 ps come from the flow's extraction. On the partition the layout tool stays 10 ps below sign-off with
sign-off's own extraction. On ``u_fifo.read_address_q[2]`` to ``u_writer.jc_ok_q`` it gives one OA332 gate 87.9 ps
where OpenROAD gives 78.3 ps. On the outputs it takes another register as the budget's reference and times that
register's clock with the early derate, where OpenROAD takes the late one. OpenROAD reproduces sign-off within
0.4 ps at both levels, and hold at SS too (+24.2 ps on sign-off's path, sign-off +24.15 ps). The flow's figures
below are therefore 7 ps (top) to 18 ps (partition) on the safe side of sign-off's.

Top at 833.3 ps
---------------

The class script counts every endpoint of ``clk_core`` under the class of its worst path. The first count is
among the 50 worst endpoints, the second among those that fail. ``make path-classes-top GRADE=g1200``::

    paths: setup slow all: worst -18.9 ps, 119 of 34863 endpoints failing, total -707.0 ps
    paths: setup slow pick           32 of 50 worst,    64 of  1406 failing, worst  -18.9 ps, u_scheduler.g_queue[0].u_queue.head_bank[3]$_DFFE_PP_/QN -> u_scheduler.rank_pairs[2]$_SDFF_PP1_/D
    paths: setup slow other           1 of 50 worst,     1 of  6148 failing, worst  -16.8 ps, u_slotlist.scan_client[2]$_SDFFE_PP0P_/QN -> u_slotlist.pending_slot[0]$_DFFE_PP_/D
    paths: setup slow context_loop    5 of 50 worst,    15 of   492 failing, worst  -13.4 ps, u_engine2.remaining[7]$_SDFFE_PP0P_/QN -> u_engine2.u_context.u_macro/ren_in
    paths: setup slow port           12 of 50 worst,    38 of  1218 failing, worst  -10.5 ps, port fp3_ready -> u_outbuf3.fabric_data[76]$_DFFE_PP_/D

.. list-table:: Setup at SS by class, top
   :header-rows: 1

   * - Class
     - Of the 50 worst
     - Failing endpoints
     - Worst, flow
     - Worst, sign-off's export
     - Worst path (flow)
   * - pick and ranking
     - 32
     - 64 of 1,406
     - -18.9 ps
     - -11.6 ps (8 failing)
     - queue 0 ``head_bank[3]`` to ``rank_pairs[2]``
   * - other (slot list builder)
     - 1
     - 1 of 6,148
     - -16.8 ps
     - -6.8 ps (1)
     - ``u_slotlist.scan_client[2]`` to ``pending_slot[0]``
   * - context loop
     - 5
     - 15 of 492
     - -13.4 ps
     - -7.8 ps (11)
     - engine 2 ``remaining[7]`` to the context memory's ``ren_in``
   * - fabric ports and ready
     - 12
     - 38 of 1,218
     - -10.5 ps
     - -4.4 ps (14)
     - ``fp3_ready`` to ``u_outbuf3.fabric_data[76]``
   * - engine round, list and request
     - 0
     - 1 of 1,015
     - -0.2 ps
     - +11.9 ps
     - engine 0 ``round[5]`` to ``remaining[26]``
   * - output buffers
     - 0
     - 0 of 6,002
     - +2.3 ps
     - +51.5 ps
     - ``u_outbuf1.read_slot[8]`` to ``fabric_data[108]``
   * - partition boundary
     - 0
     - 0 of 744
     - +23.8 ps
     - +30.9 ps
     - ``u_slice2/jc_ts[2]`` to ``u_jc_router.pending_cm[27]``
   * - read data into the crossbar
     - 0
     - 0 of 544
     - +110.1 ps
     - +119.0 ps
     - ``u_bank1_hi`` ``rdata_out[17]`` to ``u_crossbar.port_data[337]``
   * - scan inputs (shift paths in this mode)
     - 0
     - 0 of 15,870
     - +156.6 ps
     - +157.9 ps
     - ``scan_in[15]`` to ``u_outbuf2.fabric_data[15]/SI``
   * - memory write
     - 0
     - 0 of 1,296
     - +348.1 ps
     - +352.2 ps
     - ``u_slice2/bw_addr[2]`` to ``u_bank5_hi`` ``waddr_in[2]``
   * - bank read address
     - 0
     - 0 of 128
     - +396.4 ps
     - +402.9 ps
     - ``u_scheduler.bank_read_address[37]`` to ``u_bank5_hi`` ``raddr_in[2]``
   * - all
     - 50
     - 119 (TNS -707.0 ps)
     - -18.9 ps
     - -11.6 ps (34, TNS -112.3 ps)
     -

The layout tool on sign-off's extraction reads between the two (worst -12.0 ps, 56 failing endpoints, TNS
-226.7 ps), so most of the gap on the top is the flow's extraction. The output buffer's worst path in the flow runs
through a chain of seven small repair buffers, where the flow's
extraction gives 18 ps more than sign-off's (+2.3 against +20.3 ps in the layout tool). The bank address fan-out
and the read data convergence, the two pipeline risks of the specification, keep 396 ps and 110 ps. At 833.3 ps
they are no concern, and the bank read clocks have no reason to move.

Hold is unchanged. ``clk_core`` keeps +25.8 ps at SS and +9.9 ps at FF (OpenROAD on sign-off's export: +24.2 and
+9.9 ps), and the 50 worst at FF are all scan hops. The worst hold of each functional class at FF is 14.8 ps into
the context memories' write data, 15.5 ps in the APB registers, 21.2 ps into the bank read addresses, 21.7 ps in
the engines, 23.3 ps in the context loop, 24.1 ps in the output buffers and 24.9 ps in the pick. Sign-off's worst hold
(+3.4 ps) is a slice input on its slice clock, which this report of ``clk_core`` does not cover.

Loops
-----

``make path-loops-top GRADE=g1200`` puts the top's registers into 148 groups by instance pattern:

- in each engine, the issue select (``remaining``, ``released``), stage, result, write-back, operation queue,
  request expander, round logic, lists and counters, and the context memory as a read group (read clock, with the
  read address and enable as its sinks) and a write group
- in each request queue, ``head_bank``, the second candidate's bank bits, its position bits, its other bits, the
  entries and the count state
- the scheduler's rank, bank read, picked and crossbar registers, the crossbar, and each output buffer's head,
  entries and control
- each bank's read and write clocks, the partitions, the input and the output ports, the JC router, the APB bridge,
  the APB registers, the reset synchronizers, and the slot list builder with one group for each register name

The worst setup path at SS and hold path at FF between every ordered pair give 1,351 edges and 26,584 elementary
cycles of one to four groups. The full table is ``build/g1200/lodm_top/paths/path_loops.txt``.

A first grouping took the second candidate whole. Its loop of queue 0's entries and second candidate then summed
to -15.3 ps, and the loops across two queues to -20.0 ps. The entries feed the candidate's address and client
bits (-16.5 ps), while the candidate's bank bits lead into the grant (-14.6 to -18.1 ps), and no pair of
registers loops through both (+55.4 ps at the worst pair). Split by field, the pick has no negative loop.

.. list-table:: Tightest loops at 833.3 ps: setup at SS on each edge and its sum on the flow's reading, the sum
   on the other two readings, and hold at FF on each edge (flow)
   :header-rows: 1

   * - Loop
     - Setup of its edges
     - Sum
     - Sum, sign-off's extraction
     - Sum, sign-off's export
     - Hold at FF
   * - slot list ``pending_slot`` bank, own feedback
     - -9.7
     - -9.7
     - -1.9
     - +3.7
     - 49.9
   * - engine 3 issue select, own feedback
     - -3.0
     - -3.0
     - +5.1
     - +19.8
     - 36.7
   * - engine 2 issue select, own feedback
     - +0.4
     - +0.4
     - +10.7
     - +16.2
     - 37.9
   * - queue 1 entries, second bank bits, back
     - +8.2, -2.6
     - +5.6
     - +25.4
     - +31.4
     - 91.8, 131.1
   * - slot list ``pending_slot``, ``port``, back
     - +5.2, +0.7
     - +5.9
     - +23.5
     - +32.0
     - 162.7, 133.2
   * - queue 3 entries, second bank bits, back
     - +2.6, +7.6
     - +10.2
     - +34.6
     - +45.4
     - 77.8, 139.3
   * - queue 0 entries, second bank bits, queue 1 entries, second bank bits
     - +12.8, -14.6, +8.2, +4.0
     - +10.4
     - +52.6
     - +68.4
     - 64.2, 140.0, 91.8, 119.8
   * - engines 0 and 1 issue select, own feedback
     - +11.3 / +12.3
     - 
     - +18.8 / +21.7
     - +23.5 / +29.9
     - 37.1 / 33.5
   * - queue 2 entries, second bank bits, queue 3 entries, second bank bits
     - +30.4, -1.4, +2.6, -18.1
     - +13.5
     - +57.8
     - +72.1
     - 84.0, 128.9, 77.8, 130.0
   * - slot list ``pending_slot``, ``scan_client``, back
     - +32.4, -16.8
     - +15.6
     - +32.5
     - +34.0
     - 144.0, 144.9
   * - queue 3 second bank bits, rank, queue 3 state
     - -3.1, +52.0, +8.2
     - +57.0
     - +81.9
     - +98.4
     - 108.2, 107.5, 106.0
   * - engine 2 read clock, result, issue select (context read loop)
     - -9.3, +82.4, -13.4
     - +59.7
     - +76.0
     - +86.6
     - 201.9, 134.4, 42.3
   * - rank registers, own feedback
     - +67.4
     - +67.4
     - +73.2
     - +74.4
     - 76.1
   * - engine 2 operation queue, issue select, read clock, result
     - +82.4, -13.4, -9.3, +16.0
     - +75.7
     - +98.4
     - +116.5
     - 102.3, 42.3, 201.9, 34.6
   * - engine 1, engine 3, engine 0 context read loop
     - -5.8, +95.5, +2.8 / +0.2, +83.0, +12.4 / -4.6, +136.9, +2.0
     - +92.5 / +95.5 / +134.4
     - +115.3 / +111.4 / +152.9
     - +126.8 / +132.0 / +158.0
     - 
   * - result registers (forwarding select, add, wrap compare), own feedback, engines 0 to 3
     - +35.1 / +83.9 / +78.4 / +84.7
     - 
     - +40.4 / +89.4 / +84.5 / +90.0
     - +47.6 / +97.0 / +92.5 / +96.7
     - 50.9 / 66.1 / 63.4 / 58.3

The even share of a loop, its sum over the number of its edges, is the most that offsets could leave on each of
its edges. On the flow's reading the tightest pick loops leave +2.6 to +3.4 ps an edge (queue 0 and 1 at +10.4 ps
over four edges, queues 2 and 3 at +13.5 ps, queue 1 at +5.6 ps over two), on sign-off's export +15.7 to +18.0 ps.
The readings differ most on the pick loops, where the flow's extraction alone takes 20 ps from the two-edge loop
and 42 to 44 ps from the four-edge ones.

On the flow's reading two loops are negative, both the own feedback of one bank of registers, which a clock
offset of the bank cannot move. On sign-off's extraction only ``pending_slot`` stays negative (-1.9 ps), and on
sign-off's export none is (``pending_slot`` +3.7 ps). Within each bank no register loops back to itself or through one other register with a negative sum (the
worst register alone keeps +0.8 ps in ``pending_slot`` and +47.5 ps in engine 3's select, the worst pair +43.9 and
+89.1 ps). Offsets of single flops inside a bank could help only if no longer cycle of its registers is negative,
which was not searched, and they are no practical plan, so both loops count as needing a shorter path. The context memory's write port is no part of any loop: its write pins have 356 to 365 ps of setup and
14.8 to 20.4 ps of hold at FF, with the write clocks at -60 ps as in 1.0.

What each group could shift
---------------------------

A later clock on a group adds to the setup of its incoming edges and takes from its outgoing ones, and the
reverse for hold. Offsets are set at SS. At FF the tree is faster, and R5's offset table scales an intent by the
ratio of the mean arrivals (181.6 / 316.8 = 0.573), so an offset of 20 ps at SS spends about 11.5 ps of hold at FF.

.. list-table:: Groups of the failing classes: setup at SS on the flow's reading and on sign-off's export
   (flow / export), hold at FF on the flow's reading, in ps
   :header-rows: 1

   * - Group
     - In, setup
     - Out, setup
     - In, hold
     - Out, hold
     - Own feedback
   * - rank registers
     - -18.9 / -11.6
     - +52.0 / +64.6
     - 77.4
     - 74.5
     - +67.4
   * - queue 0 second candidate, address, client and valid
     - -16.5 / +5.2
     - +37.6 / +44.4
     - 39.8
     - 38.6
     - +102.4
   * - queue 0, 1, 2, 3 entries
     - +1.3, -17.2, -18.1, -6.3 / +13.1, -4.2, -6.5, +6.4
     - -16.5, +7.1, +14.9, +0.4 / +5.2, +21.0, +27.3, +18.7
     - 61.2, 59.1, 62.7, 53.1
     - 49.3, 46.2, 43.4, 43.7
     - 
   * - queue 0, 1, 2, 3 ``head_bank``
     - +73.8, +73.2, +88.2, +85.4 / +84.2, +86.7, +102.9, +95.8
     - -18.9, -7.7, -16.7, -11.8 / -11.6, +0.5, -9.2, -5.8
     - 74.5, 64.0, 61.5, 73.0
     - 46.5, 54.4, 48.8, 41.7
     - 
   * - queue 0, 1, 2, 3 second bank bits
     - +12.8, +8.2, +30.4, +2.6 / +25.9, +21.0, +42.9, +25.0
     - -14.6, -4.3, -17.2, -18.1 / -3.1, +2.8, -10.0, -6.5
     - 64.2, 66.6, 56.0, 64.2
     - 48.6, 54.8, 50.7, 43.2
     - 
   * - queue 2, 3 count state
     - -16.4, -10.0 / -5.3, -1.3
     - -2.3, +2.1 / +19.8, +19.6
     - 83.0, 78.0
     - 38.1, 53.1
     - 
   * - engine 0, 1, 2 context read clock
     - +2.0, +2.8, -13.4 / +12.1, +18.7, -5.3
     - -4.6, -5.8, -9.3 / -2.9, -2.4, -7.8
     - 25.9, 25.8, 42.3
     - 187.1, 201.7, 201.9
     - 
   * - engine 0, 1, 2 result registers
     - -4.6, -5.8, -9.3 / -2.9, -2.4, -7.8
     - +17.6, +17.8, +16.0 / +37.1, +29.6, +29.2
     - 25.4, 28.4, 28.4
     - 20.4, 14.8, 18.5
     - 
   * - engine 2 issue select
     - +4.1 / +22.3
     - -13.4 / -5.3
     - 53.6
     - 42.3
     - +0.4 / +16.2
   * - engine 2 round logic
     - +71.5 / +85.8
     - +4.1 / +22.3
     - 30.6
     - 26.8
     - +54.4 / +58.2
   * - slot list ``scan_client``
     - +32.4 / +40.7
     - -16.8 / -6.8
     - 45.9
     - 77.7
     - +6.1 / +12.0
   * - slot list ``pending_slot``
     - -16.8 / -6.8
     - +5.2 / +19.0
     - 81.5
     - 34.4
     - -9.7 / +3.7
   * - output buffer 3 head, 1 control (port registers)
     - -10.5, -7.7 / -4.4, -4.4
     - +102.0, +2.3 / +140.8, +21.0
     - 24.5, 29.0
     - 38.8, 77.3
     - 

For an offset plan
------------------

Sign-off judges the grade, and on its reading (the export timed by OpenROAD) every failing class but the fabric
ports has room on the far side of its failing edge. The flow repairs against its own reading, which takes 7 ps
from the worst path and 20 to 44 ps from the tightest loops. Offsets would be set from sign-off's reading, and
shorter paths would mend what no reading leaves the margin for:

- The fabric ports: ``fp3_ready``, ``fp1_ready`` and ``fp2_ready`` into their output buffers and
  ``u_outbuf0.fabric_data`` to its port (-10.5 ps and 38 endpoints on the flow's reading, -4.4 ps and 14 on
  sign-off's export). These are port registers, which the specification keeps at the mean.
- The slot list builder's ``pending_slot`` bank. Its own feedback is -9.7, -1.9 and +3.7 ps on the three readings,
  and it bounds the offset of ``scan_client`` below.
- On the flow's reading also engine 3's issue select (-3.0 ps, +19.8 ps on sign-off's export) and the pick's grant
  from the bank candidates into the entries and count state of the queues (up to -18.1 ps, 52 of the 64 failing
  pick endpoints), whose loops leave +2.6 ps an edge there. That is less than the error of an achieved offset (up
  to 13.3 ps in R5, 20 ps allowed), so if the flow's reading must be met as well, these need shorter paths too.

The offsets, with what they gain and spend (setup at SS on sign-off's export, hold at FF on the flow's reading with
the offset scaled by 0.573):

- Rank registers (6 flops) 25 ps late: ``head_bank`` and second bank bits into them go from -11.6 ps to +13.4 ps,
  their outgoing edges keep +39.6 ps, and their incoming hold at FF falls from 77.4 to about 63 ps. This is the
  direction the specification allows for pick registers. On the flow's reading the same offset gives -18.9 to
  +6.1 ps.
- Entries of queues 1 and 2 10 and 12 ps late, count state of queues 2 and 3 12 and 8 ps late: the candidates'
  grant into them (-4.2, -6.5, -5.3, -1.3 ps) gains as much, their outgoing edges keep +7.8 to +15.3 ps, and their
  incoming hold at FF (59 to 83 ps) falls by 5 to 7 ps. On the flow's reading these groups have -18.1 ps in and as
  little as -2.3 ps out, so there the offsets cannot close them.
- Engine results 10 to 15 ps late (15 in engine 2): the context memory's read data into them (-7.8, -2.4, -2.9 ps)
  gains as much, their outgoing edges keep +14.2 to +27.1 ps, and their hold in (25.4 to 28.4 ps at FF) falls by 6
  to 9 ps. On the flow's reading (-9.3, -5.8, -4.6 ps in, +16.0 to +17.8 ps out) engine 2 also needs its operation
  queue 5 ps late.
- Engine 2's issue select 12 ps early: the select into the context memory's read enable goes from -5.3 ps to
  +6.7 ps, the round logic into the select keeps +10.3 ps, its own feedback (+16.2 ps) does not move, and its
  outgoing hold at FF falls from 42.3 to about 35 ps. The specification lets a macro read clock move only early, so
  the read clock itself cannot take this share: it has -5.3 ps in and -7.8 ps out.
- Slot list ``scan_client`` 12 ps early: into ``pending_slot`` from -6.8 ps to +5.2 ps, its incoming edges keep
  +28.7 ps, its outgoing hold at FF falls from 77.7 to about 71 ps.

None of these moves a port register or a synchronizer, and every one stays inside 120 ps. Each costs scan hold
too: the groups' worst scan hops at FF have 10 to 26 ps, so the chains must be ordered by leaf again after the
offsets are set, as in 1.0. The bank read and write clocks, the crossbar and the memory writes have hundreds of
picoseconds and need no offset for this grade. Whether the offsets close the top at sign-off was not timed: the
figures above add the offset to each edge's slack and do not follow the paths that a moved clock makes worst.

Partition at 833.3 ps
---------------------

``make path-classes-slice GRADE=g1200``, and the same script in OpenROAD on sign-off's export:

.. list-table:: Partition, setup at SS and hold at FF
   :header-rows: 1

   * - Class
     - Endpoints
     - Flow, 888.9 ps
     - Flow, 833.3 ps
     - Sign-off's export, 833.3 ps
   * - outputs (bank writes, rounds, JC, status)
     - 240
     - +100.7
     - +46.8
     - +61.5
   * - core clock registers
     - 294
     - +186.8
     - +132.9
     - +151.1
   * - inputs (configuration)
     - 298
     - +200.4
     - +146.5
     - +151.0
   * - slice clock registers
     - 2,537
     - +303.6
     - +303.6
     - +313.8
   * - crossings (bound to one core period)
     - 419
     - +612.4
     - +556.8
     - +562.9
   * - hold at FF
     - 6,574
     - +7.5
     - +7.5
     - +7.7

The partition meets the grade with 46.8 ps on the flow's reading and 61.5 ps on sign-off's. Its outputs keep the
600 ps budget before ``clk_core``, which now leaves the partition 208.3 ps instead of 262 ps, and all 50 worst
endpoints are outputs. The slice clock side does not move.

Not run or not checked
----------------------

- The sign-off command was not run at the grade. The figures of sign-off's export come from OpenROAD with the same
  scripts, which agreed with sign-off within 0.4 ps at the base grade.
- Loops were listed up to four groups. Longer cycles and register-level cycles of three or more registers were not
  searched, and the pairs of registers were checked only behind negative loops of one or two groups.
- The hold that an offset spends at FF is the 0.573 scaling of R5's offset table, not a timed run with the offsets.
- The partition views at the top are R5's, written with the base grade's constraints. Their arcs do not depend on
  the core period, which was not checked by writing them again.
- Flat timing across the hierarchy and the shift mode were not run at the grade.
