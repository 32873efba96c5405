Scheduler sweep
===============

The reference model was run at full load to choose the scheduler and to set the slice skew and fabric ready
figures of the specification. The scheduler of the design expands two data groups of a round at once with
alternating requests (two lanes), opens a round while the slices write it and takes each word once written,
and lets the engines pick in a kept order to whose front an engine moves once its lag behind its slowest slice
has stayed above 30 words for 32 cycles. An overrun at a published lead of 6 waits until the slice has written
slot 13 of its next round. No engine gates a round later than another. The sections below record the choices in
the order they were made; the last (runs Y2 and Y3) gives the present figures.

Cause
-----

The RTL of the former design overran engine 3 about once a multiframe on a map of three ports of 25 slots at
Cm 952 with aligned slices at one word per slice clock, which the model of that time sustained. Both were traced
cycle by cycle over the same map, in the RTL by a probe in the simulator and in the model by its own step. Times
are core cycles after the slowest slice published the round that opens the engine's round (for engines 1 and 3
the round after):

.. list-table::
   :header-rows: 1

   * - Engine
     - RTL, round 2
     - RTL, round 40
     - Model, rounds 2 to 14
     - Lost grants a round
   * - 0
     - first read +12
     - +24 to +48
     - +16 to +40
     - RTL 1 (to engine 3, round j - 2), model 0.82
   * - 1
     - +10
     - +16 to +40
     - +9 to +33
     - RTL 1 (to engine 0, equal round), model 0
   * - 3
     - +16
     - +27 to +52
     - +19 to +43
     - RTL 1 (to engine 1, equal round), model 0.82

A port of 25 slots needs 25 reads in 25.8 cycles, so its reads of one round fill the round, and it can lose less
than one grant a round. In the RTL the engines delayed each other in a closed cycle: the last reads of engine 0's
round j took the bank of engine 1's first reads of round j, engine 1's took engine 3's, and engine 3's reads of
round j - 2 took engine 0's first of round j. Each engine lost one grant a round and all three drifted 0.2 cycles a
round, until engine 3 reached the overrun lead. In the model engine 1 never lost a grant, so the chain was open and
the others settled with 0.82 lost grants a round, within the 0.8 cycles of slack that the idle cycles of engine 1
show. The two parted at the issue pipeline: the model issued an engine's first request 2 cycles after the
publication and the RTL 10 (published round register, difference, window, round open, stage, result, operation
queue, expander, request register, queue head). The offsets between engines moved by two or three cycles, and a
bank conflict at one round boundary appeared that closed the cycle. The queue heads had no second candidate at
those boundaries because each queue held requests of one client. The model now carries the RTL's latencies as
constants.

The one-round stagger did not keep the bank parities apart either: once a round of reads fills its period, engine 0
still reads round j when engine 1 starts it. Its other effect was that engines 1 and 3 ran a round closer to the
overrun lead, so their ports overran after a ready-low stall of about 90 cycles against the specification's 100,
and after 40 cycles with a slice 60 words ahead.

Fix
---

* Every engine gates on its own round, which gives ports 1 and 3 their round back.
* Two expander lanes: while two groups of one round are expanded, the queue holds two clients and the scheduler
  finds a second candidate. A group of the next round waits until both lanes are done, so the queue stays in round
  order and its head remains the oldest read.
* Fixed engine order, with urgent engines first by round. With every engine ranked by round and no stagger, 9 of
  179 maps of a larger draw overran (5%), and 2 with the two lanes. Fixed order is stable because engine 0 never
  loses and each lower engine settles where it rarely meets the higher ones. Ranking by queue length overran 22 of
  47 maps of a smaller draw, and ranking by the requests left in the round 143 of 179. The urgent rank lets a port
  catch up after a stall. From a lead of 3 it overran 1 of 48 single-port stalls of 100 cycles on 16 three-port
  maps, because the catching up engine pushed the higher ones to a lead of 4 and 5, where they ranked by round
  among themselves. From a lead of 4 none overran.

The pick loop keeps its depth. The urgent flag is registered in the engine and folded into the four order options
of each engine pair before the grant selects one. Synthesis of the top (``make synth-top``), timed in the static
timer with ideal clocks and no wires at SS, gives the path from a queue's candidate through the pick to
``rank_pairs`` 728.8 ps with 14 cells, against 718.9 ps and 14 cells for the former RTL; a synthesis of the same
scheduler with the urgent rank from a lead of 3 gave 718.7 ps and 13 cells, so the difference is within what
synthesis varies. Synthesis's own estimate of the layout meets the 889 ps clock with 1 ps to spare in both, its
latest path now from a queue's second candidate through the pick to a queue entry, and before in an engine.

Urgent rank with hysteresis
---------------------------

The grade testbench's ready run (core 833.3 ps) overran port 3 on the RTL with the urgent rank from a lead of 4.
Its map has ports of 20, 19, 12 and 20 slots, and ports 0 and 3 stall together ten times for 60 and 90 cycles. An
RTL probe of each engine's lead showed engine 3 at a lead of 3 at the end of the first 60-cycle stall. It was not
urgent, ranked last in the fixed order and lost the banks of slices 0 and 1 to engines 0 and 1, so it stayed at a
lead of 2 to 3 for the next 14 rounds with ready high. The next stall, of 90 cycles, started there and took it to
6:

.. code-block:: text

   ERROR 37665.0 ns: OVERRUN_COUNT[3] = 1, no overrun expected
   PROBE 32473000 engine3 lead 4 urgent 1 overrun 0
   PROBE 32518000 engine3 lead 6 urgent 1 overrun 0

An engine now turns urgent at a lead of 3 and stays urgent until its lead is back at 1. We compared the
choices below in the model on the ready map (ports 0 and 3 stalled as in the testbench, 4 seeds), on the 24
three-port maps and ``single25`` with ready high, and on 100-cycle stalls (35 runs: the 27 loaded stalls and the
8 single-port ones) and 40-cycle stalls with 3 rounds of skew (4 runs). These probes ran a script outside
``sweep.py``. Each cell gives the runs that overran.

.. list-table::
   :header-rows: 1

   * - Ranking
     - Ready map, 833.3 / 888.9 ps
     - 100 cycles, 833.3 ps
     - 100 cycles, 888.9 ps
     - Ready high, both clocks
   * - Fixed order, urgent from 4 (previous)
     - 4 / 4
     - 0 of 35
     - 1 of 35 (``single25`` port 2)
     - 0 of 25
   * - Fixed order, urgent from 3 until 1 (design)
     - 0 / 0
     - 0 of 35
     - 2 of 35 (``single25`` stalled on port 0 or 2, port 2 overran)
     - 0 of 25
   * - Urgent from 3 until 0
     - not run / 0
     - not run
     - 2 of 27 loaded (``single25`` port 0 stall overran ports 2 and 3, port 2 stall)
     - not run
   * - Urgent from 4 until 1
     - not run / 4
     - not run
     - 1 of 27 loaded (``single25`` port 2)
     - not run
   * - Urgent from 3 until 2, or lead order with leads below 2 equal
     - 4 / 4
     - not run
     - not run
     - not run
   * - Urgent from 2 (every engine at a lead of 2 or more by round)
     - 0 / 0
     - 0 of 35
     - 7 of 35 (T03, T04, ``single25``)
     - not run
   * - Lead order, ties in engine order
     - 0 / 0
     - 0 of 35
     - 9 of 35 (T01, T03, T04, ``single25``)
     - not run
   * - Lead order, leads below 1 equal
     - 0 / 0
     - 0 of 35
     - 7 of 35 (T03, T04, ``single25``)
     - not run
   * - Fixed order rotated every cycle, urgent from 4
     - 0 / 0
     - 3 of 35 (T00, T03)
     - 10 of 35
     - not run

No ranking that we tried holds every case. At 888.9 ps, port 2 of ``single25`` runs at a lead of 2 before the
stall, and it overran a 100-cycle stall on it in every ranking. The design adds one miss there, where port 0 of
the same map stalls and port 2 overruns while port 0 holds the urgent rank. A port of 25 slots has 0.8 cycles of
slack a round, so once behind it regains a round in about 30 rounds at best, and any ranking that lets it lead
pushes another full port behind. At 833.3 ps every case passed with the design.

Run
---

``python3 model/sweep.py`` (defaults ``--maps 48 --three 24 --seed 2024 --skew 3 --workers 6``) reproduces the
tables below, with every scheduler of ``SCHEDULERS``. The tables of the former schedulers come from a run of 601
runs in 865 s on 3 processes, before the urgent hysteresis. The design's figures come from
``python3 model/sweep.py --schedulers "two lanes, fixed order, urgent 3 to 1" --workers 4``, 272 runs in 272 s,
whose lines are below, and from the same command with ``--core-ns 0.8333`` for the grade's clock.

.. code-block:: text

   two lanes, fixed order, urgent 3 to 1  three  24    0        2     2    33    3        0
   two lanes, fixed order, urgent 3 to 1  0     100     0 of 2, 4  0 of 2, 4  0 of 2, 4  0 of 2, 4
   two lanes, fixed order, urgent 3 to 1  3     40      0 of 1, 5  0 of 1, 5  0 of 1, 5  0 of 1, 5
   two lanes, fixed order, urgent 3 to 1  100     0 of 8, 5  0 of 8, 5  1 of 7, 6  0 of 4, 5  1            single25
   Ports 0 and 3 of the ready map stalled together: 4 runs, 0 overrun, lead per port 4 1 1 4

At 833.3 ps (136 s on 7 processes) every map ran with ready high and no overrun (worst lead 4, lag 2), every
single-port and loaded 100-cycle stall passed (0 of 27 loaded, worst lead 5), 40 cycles with 3 rounds of skew
passed (60 overran ports 2 and 3), the ready map with two ports stalled passed, a 25-slot port took a ready duty
of 0.95, and a 26-slot port at one word per slice clock did not overrun, since a round lasts 27.5 core cycles
there.

* Maps: 48 random maps with all 80 slots used, 32 at one word per slice clock (full rate) with at most 25 slots a
  port, and 16 at line rate (valid duty 0.9398) with one port of 26. 24 maps with three ports of 25 slots and one of
  5 or none, clients of 4 to 25 slots on scattered slots. Named maps: the design review's R2 map and its full form
  at both rates, the workload map, the 26-slot map at line rate, the three-port map that overran the former RTL,
  20 slots a port as clients on every slice, and a three-port map whose port 1 is a single client of 25 slots
  (``single25``).
* Every client at Cm 952. Each run lasts 70 frames from OMFI 19, 3.5 multiframes after the first round 0. Random
  maps have a random skew of 0 to 3 rounds, the others aligned slices. Every slice has a random clock and valid
  phase and a capture that slips one cycle at random within 50 ps of an edge.
* Lead is the newest published round of an engine's gating set minus its oldest read, which declares an overrun at
  6. Lag is the same against the slowest slice. Wait is the time a request sits in its queue beyond one cycle.
  Latency is pick to port with ready high. Bad counts reads of an overwritten or unwritten word.

Scheduler
---------

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Full rate
     - Line rate
     - Three ports of 25
     - Named
     - Lead / lag
     - Latency
   * - Round order, staggered (former)
     - 0 of 32
     - 0 of 16
     - 1 of 24 (T15)
     - 0 of 9
     - 6 / 5
     - 3
   * - Round order
     - 0 of 32
     - 0 of 16
     - 0 of 24
     - 1 of 9 (single25)
     - 6 / 5
     - 3
   * - Two lanes, round order
     - 1 of 32 (F031)
     - 1 of 16 (L017)
     - 0 of 24
     - 1 of 9 (single25)
     - 6 / 5
     - 3
   * - Two lanes, fixed order, urgent from 4
     - 0 of 32
     - 0 of 16
     - 0 of 24
     - 0 of 9
     - 4 / 2
     - 3
   * - Two lanes, fixed order, urgent from 3 until 1 (design)
     - 0 of 32
     - 0 of 16
     - 0 of 24
     - 0 of 9
     - 4 / 2
     - 3

No run read a bad word. Worst lead and lag per port of the design with ready high: 4 / 1, 4 / 2, 4 / 2 and 4 / 2.
A map with one 26-slot port at one word per slice clock overran that port 4 times in the run, as specified.

Fabric ready and slice skew
---------------------------

One ready-low stall on one port, the other ports idle: the 25-slot port as one and as four clients with aligned
slices, and 20 slots a port with slice 0 three rounds ahead. Each cell gives the stalled ports that overran and
their worst lead.

.. list-table::
   :header-rows: 1

   * - Stall
     - Former, ports 0 / 2
     - Former, ports 1 / 3
     - Design, every port
   * - 100 cycles, aligned
     - 0 of 4, lead 4
     - 0 of 4, lead 5
     - 0 of 8, lead 4
   * - 120 cycles, aligned
     - 0 of 4, lead 5
     - 4 of 4, lead 6
     - 0 of 8, lead 5
   * - 40 cycles, 3 rounds of skew
     - 0 of 2, lead 5
     - 2 of 2, lead 6
     - 0 of 4, lead 5
   * - 60 cycles, 3 rounds of skew
     - 1 of 2, lead 6
     - 2 of 2, lead 6
     - 3 of 4, lead 6

The design's single-port figures are the same with the urgent rank from 4 and from 3 until 1. The model overran the former ports 1 and 3 only from 120 cycles, where the RTL probe had overrun them from about
90. The same stall on one 25-slot port with two other ports at 25 slots, on the first 8 three-port maps and on
``single25``:

.. list-table::
   :header-rows: 1

   * - Stall
     - Former, stalled ports overrun
     - Former, other ports overrun
     - Design, stalled ports overrun
     - Design, other ports overrun
   * - 80 cycles
     - 3 of 27
     - 4 runs
     - 0 of 27
     - 0
   * - 100 cycles
     - 7 of 27
     - 4 runs
     - 1 of 27 (single25, port 2)
     - 1 run (single25, port 2 after a stall of port 0)

Ready dropped at random with a given duty on every port, on the random maps with a port of 25 or 26 slots and the
workload and 26-slot maps (4 runs at full rate, 6 at line rate): a port of 25 slots at full rate passes 0.97
(lead 3) and overran 3 runs at 0.965; a port of 26 at line rate passes 0.95 (lead 5). Slice 0 ahead of the others
on 14 maps: 2, 3, 3.5 and 4 rounds passed every run, with leads of 3, 5, 5 and 5.

RTL probes
----------

Probes in the simulator ran the RTL of both schedulers with the released testbench's sources, ports and scoreboard,
every client at Cm 952 and every slice at one word per slice clock with aligned phases, for 3 multiframes after
the release, and read ``OVERRUN_COUNT`` over APB. They are not part of the testbench. A line of each kind:

.. code-block:: text

   former, three-port map:   PROBE after multiframe 2 at 71415 ns mf 5: overruns 0 0 0 2 irq 1000
   design, same map:         PROBE after multiframe 3 at 93275 ns mf 6: overruns 0 0 0 0 irq 0000

.. list-table::
   :header-rows: 1

   * - Probe
     - Former RTL
     - Design
   * - The three-port map that overran engine 3
     - engine 3 overran in 2 of 3 multiframes
     - no overrun
   * - The 24 three-port maps of the sweep
     - 2 overran, engine 3 three times each (T15, T21)
     - no overrun
   * - 100-cycle stall on one 25-slot port, the other ports idle
     - ports 1 and 3 overran
     - no overrun on any port
   * - 40-cycle stall on each port in turn, 20 slots a port, slice 0 60 words ahead
     - ports 1 and 3 overran
     - no overrun
   * - 100-cycle stall on one 25-slot port of the first 8 three-port maps (24 runs)
     - 13 runs overran, 11 of them the stalled port
     - no overrun
   * - Stall on port 2 of ``single25``
     - 100 cycles overran
     - 80 cycles passed, 90 and 100 overran

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Former scheduler
     - Design
   * - Maps overrun, ready high (81)
     - 1
     - 0
   * - Worst lead / lag, ready high
     - 6 / 5
     - 4 / 2
   * - Stall tolerated, one port alone, aligned
     - 100 cycles on ports 1 and 3 (RTL about 90)
     - 120 cycles on every port
   * - Stall tolerated with 3 rounds of skew
     - 20 cycles on ports 1 and 3
     - 40 cycles on every port
   * - Slice skew passed in every run
     - 3 rounds (earlier sweep, without the RTL's latencies)
     - 4 rounds

Not covered
-----------

* ``OB_DEPTH`` was not swept again; 12 entries stayed as chosen in the earlier sweep.
* Cm below 952, JC reports during the sweep (every client starts with JC-valid set), slot map changes, slice
  faults and resets.
* A stall of 100 cycles on port 2 of ``single25`` overran, in the model and in an RTL probe of the urgent rank from
  4 (80 cycles passed). That engine runs at a lead of 2 before the stall, behind a port that is one client of 25
  slots. With the urgent rank from 3 until 1, a stall of port 0 of the same map also overran port 2 in the model at
  888.9 ps. Neither case was probed on the present RTL.
* The hysteresis was chosen on model probes outside ``sweep.py`` (table above). Its RTL passed the grade
  testbench's ready run at 833.3 and 888.9 ps, the released testbench, the stress and scheduler testbenches (base and
  low-power) and the low-power gate cases. The top's mutant check and ``make synth-top`` were not run on it.
* Runs last 3.5 multiframes, so a drift slower than about one round per 3,300 would not show. The 24 three-port
  maps are a small draw. The larger draw of 179 maps named above (96 of them with three ports of 25 slots) ran
  without an overrun with the two lanes and the urgent rank from a lead of 4, but it is not part of ``sweep.py``.
* The RTL probes that reproduced the overruns and checked the mends (three-port maps, stalls on every port, a slice
  60 words ahead with 40-cycle stalls) are not part of the testbench.

Promotion and the late overrun (runs X1, X2)
--------------------------------------------

Three cases of the RTL with the urgent rank from 3 until 1 lost data, all with every client at Cm 952 and every
slice at one word per slice clock, and the model of that scheduler showed each of them:

* ``single25``, a 100-cycle stall of port 0: ports 2 and 3 overran about 7 us later with every ready high. Engine 0
  turned urgent and pushed engines 1 to 3 to a lead of 3 and 4. Urgent too, they ranked by round among themselves,
  the ranking whose closed cycle of lost grants had let three 25-slot ports drift before the two lanes, and the
  hysteresis kept them urgent, since none got back to a lead of 1 under it.
* ``single25`` port 2 and ``three3`` port 3, a 100-cycle stall: the stalled port overran. Under the fixed order
  those engines settle at a lead of 2 on the other bank of each slice, and 2 plus the stall's 3.9 rounds plus the
  restart reached 6.
* ``skew20`` with slice 0 three rounds ahead, 40-cycle stalls of each port in turn: port 2 or 3 overran. Every
  engine was urgent from the skew alone and ranked by round, and engine 3 ran at a lead of 4 to 5 on the leading
  slice.

A probe script outside ``sweep.py`` compared the rankings and overrun rules on 184 stalls (120 loaded 100-cycle
stalls on 40 three-port maps at random phases, 36 on the named maps, 4 runs of eight 60-cycle stalls and 24
skewed 40-cycle stall sequences on 20-slot maps). Each cell gives the runs that overran:

.. list-table::
   :header-rows: 1

   * - Ranking, overrun
     - 100 cycles, three-port maps
     - 100 cycles, named maps
     - Eight 60-cycle stalls
     - 40 cycles, skewed
   * - Urgent by round from 3 until 1, at a lead of 6 (before)
     - 5 of 120
     - 13 of 36
     - 2 of 4
     - 12 of 24
   * - Fixed order, lead 6 with 14 words of the next round
     - 7 of 120
     - 12 of 36
     - 2 of 4
     - 19 of 24
   * - Urgent by round from 3 until 1, lead 6 with 14 words
     - 0 of 120
     - 6 of 36
     - 2 of 4
     - 0 of 24
   * - One promoted engine, margin 2, at a lead of 6
     - 5 of 120
     - 7 of 36
     - 0 of 4
     - 11 of 24
   * - One promoted engine, margin 2, lead 6 with 14 words (design)
     - 0 of 120
     - 0 of 36
     - 0 of 4
     - 0 of 24
   * - Same, lead 6 with 12 words
     - 1 of 120
     - 0 of 36
     - 0 of 4
     - 0 of 24
   * - Same, promoted at a lead of 2
     - 2 of 120
     - 0 of 36
     - 0 of 4
     - 0 of 24

With a margin of 1 instead of 2 the promotion moved at round boundaries, and 3 of 32 full-rate maps and 3 of 16
line-rate maps overran with every ready high. Neither change alone holds every case: the promotion ends the
cascade and lets a stalled lower engine catch up first, and the 14 words give the engine that settles at a lead
of 2 the rest of its stall. The late flag costs one compare a slice in each engine and keeps every read safe
(spec, Round gating and overrun); no run of the sweep read an overwritten word. On 480 further loaded stalls of
the same probe (160 three-port maps) none overran and the worst lead was 132 words against 134, so the margin on
the worst maps is 2 words.

``python3 model/sweep.py --schedulers "two lanes, fixed order, urgent 3 to 1;promoted, late overrun" --workers 8``
(run X1, 591 runs, 401 s) and ``--schedulers "promoted, late overrun" --core-ns 0.8333 --workers 6`` (run X2, 344
runs, 354 s). The new group stalls at every phase of a round: 100 cycles at a random phase on each 25-slot port of
16 further three-port maps and, twice, of ``single25`` and ``three3``, and 40 cycles on each port in turn at
phases 0, 7, 13 and 19 of a round with one slice (in turn each) 3 rounds ahead on 11 random 20-slot maps and
``skew20``. At 833.3 ps the stalls are kept as times, 107 and 43 cycles. Words are the worst lead in words, rounds
times 20 plus the words of the slice's next round, against 134 for an overrun.

.. code-block:: text

   scheduler                              cycles  runs  overrun  other ports  lead  words  failing maps
   two lanes, fixed order, urgent 3 to 1  100     60    4        2            6     120    single25
   two lanes, fixed order, urgent 3 to 1  40      12    2        0            6     120    W01 skew20
   promoted, late overrun                 100     60    0        0            6     128
   promoted, late overrun                 40      12    0        0            6     120
   promoted, late overrun (X2, 833.3 ps)  100     60    0        0            6     125
   promoted, late overrun (X2, 833.3 ps)  40      12    0        0            5     119

.. list-table::
   :header-rows: 1

   * - Figure (X1, 888.9 ps)
     - Urgent by round from 3 until 1
     - Design
   * - Maps overrun, ready high (81)
     - 0
     - 0
   * - Worst lead / lag, ready high
     - 4 / 2
     - 4 / 2
   * - Loaded stalls of 80 and 100 cycles (54), overran
     - 2 (``single25`` port 2, and port 2 after a stall of port 0)
     - 0, worst 127 words
   * - Stalls at every phase (72), overran
     - 6
     - 0, worst 128 words
   * - One port, the other ports idle, 120 cycles aligned / 60 cycles with 3 rounds of skew
     - 0 of 8 / 3 of 4
     - 0 of 8 / 0 of 4
   * - Ready duty of a 25-slot port at full rate
     - 0.97 passes, 0.965 overruns
     - 0.97 passes, 0.965 overruns
   * - Slice skew passed in every run
     - 4 rounds
     - 4 rounds

At 833.3 ps (X2) every group passed: ready high, loaded and single-port stalls, the pair of ports of the ready
map, skews up to 4 rounds, and a port of 26 slots at one word per slice clock did not overrun.

In the RTL the design's testbench holds the three cases (ready run: ``single25`` ports 0 and 2, ``three3`` port 3;
r2 run: ``skew20`` with each port stalled in turn). On the RTL before the mend the ready run fails with
``OVERRUN_COUNT[2]`` and ``[3]`` after the stall of port 0, ``[2]`` after that of port 2 and ``[3]`` on ``three3``,
and the r2 run with ``OVERRUN_COUNT[2]`` (seed 1, port 3 at seeds 2 and 3); on the mended RTL both pass (run X3).

Not covered: the probe script and its 664 runs are not part of ``sweep.py``; runs last 3.5 multiframes; stalls
of other lengths than 100 and 40 cycles at random phases were not drawn; the design's margin on the worst loaded
maps is small (2 words in the probe, 6 in the sweep), so a map outside the draws may come closer.

Kept order, rounds read as written (Y2, Y3)
-------------------------------------------

The promoted engine left engines a round behind the others after a stall and, with a slice 3 rounds ahead, made
every engine urgent, so that single stalls a multiframe apart and stalls with the skew overran three-port maps
(``runs/scheduler_order.rst``, which also records the schedulers that were probed). The sweep gained the group
``series``: on 24 further three-port maps and the maps trade and skew25, a stall on each 25-slot port in turn,
27,000 cycles apart, of 100 cycles with aligned slices and of 40 cycles with one slice 3 rounds ahead, in runs of
95 frames. ``python3 model/sweep.py --workers 12 --schedulers 'promoted, late overrun;moved to front, words as
written'`` at commit 8d12301 (Y2, 695 runs, 426 s), and again at commit 6ac8826 with the same tables:

.. list-table::
   :header-rows: 1

   * - Group
     - Promoted engine
     - Kept order, rounds read as written
   * - Ready high (81 maps), overran, worst lead / lag
     - 0, 4 / 2
     - 0, 3 / 2
   * - Loaded stalls of 80 and 100 cycles (54), overran
     - 0
     - 0
   * - Stalls at every phase (72), overran, worst words 100 / 40 cycles
     - 0, 128 / 120
     - 0, 106 / 118
   * - Single stalls a multiframe apart (52), overran
     - 6 of 26 at 100 cycles, 4 of 26 at 40 cycles with the skew
     - 0, worst 115 / 126 words
   * - One port, the other ports idle, 120 cycles aligned / 60 cycles with 3 rounds of skew
     - 0 of 8 / 0 of 4
     - 0 of 8 / 0 of 4
   * - Ready duty of a 25-slot port at full rate
     - 0.97 passes, 0.965 overruns
     - 0.97 passes, 0.965 overruns
   * - Slice skew passed in every run
     - 4 rounds
     - 4 rounds

Pick to port stayed at 3 cycles with ready high, a port of 26 slots at one word per slice clock overran, and no
run read an overwritten or unwritten word. At 833.3 ps (Y3, model of commit 8d12301, 396 runs, 417 s on 6
processes) every group passed,
worst 103 and 116 words at every phase and 103 and 121 for the stalls a multiframe apart.

Not covered: runs last 3.5 multiframes (4.4 for the series); stalls of other lengths than 100 and 40 cycles at
random phases were not drawn; with a slice 3 rounds ahead the worst margin is 8 words (126 against 134).

Engine order by least lag (Z2)
------------------------------

The order now moves an engine to the front when its least lag over 32 cycles is more than 20 words beyond the
first engine's (``runs/scheduler_front.rst``). ``python3 model/sweep.py --schedulers 'moved to front by least
lag;moved to front, words as written' --workers 4`` at the model of commit 9ab5477 (Z2, 695 runs, 1,724 s):

.. list-table::
   :header-rows: 1

   * - Group
     - Kept order, urgent at 30 words
     - Kept order, by least lag (design)
   * - Ready high (81 maps), overran, worst lead / lag
     - 0, 3 / 2
     - 0, 3 / 3
   * - Loaded stalls of 80 and 100 cycles (54), overran
     - 0
     - 0
   * - Stalls at every phase (72), overran, worst words 100 / 40 cycles
     - 0, 106 / 118
     - 0, 106 / 117
   * - Single stalls a multiframe apart (52), overran, worst words 100 / 40 cycles
     - 0, 115 / 126
     - 1 (S10, 40 cycles with the skew), 106 / 134
   * - One port, the other ports idle, 120 cycles aligned / 60 cycles with 3 rounds of skew
     - 0 of 8 / 0 of 4
     - 0 of 8 / 0 of 4
   * - Ready duty of a 25-slot port at full rate
     - 0.97 passes, 0.965 overruns
     - 0.97 passes, 0.965 overruns
   * - Slice skew passed in every run
     - 4 rounds
     - 4 rounds

Pick to port stayed at 3 cycles with ready high, a port of 26 slots at one word per slice clock overran, and no
run read an overwritten or unwritten word. At 833.3 ps (``--core-ns 0.8333``, 396 runs in 626 s on 4 processes)
every group passed with the stalls kept as times: worst 103 and 116 words at every phase of a round and 103 and
122 for the stalls a multiframe apart, and a port of 26 slots at one word per slice clock did not overrun. The
model shows the three cases that the RTL lost only in part: a
script outside ``sweep.py`` ran them at six phase sets each with the former order, and only map single25 with
three stalls of port 2 overran, at one of the six. The RTL probe of Z1 also found the former order overran 10 of
48 aligned series like those that the model passed, so the model's figures bound the design's tolerances less
closely than the RTL's runs. Map S10 with a slice 3 rounds ahead overran in the model as in the RTL probe.

Not covered: runs last 3.5 multiframes (4.4 for the series); stalls of other lengths than 100 and 40 cycles at
random phases were not drawn.
