Scheduler sweep
===============

The reference model was run at full load over random fragmented slot maps to set the scheduler's candidate count
K, the output buffer depth, and the slice skew and fabric ready duty that the round gating tolerates. The scheduler
of the specification (K = 2, oldest round first, ties in engine order) overruns 3 of 103 maps at one word per
slice clock, even without skew. The gating was therefore changed to a staggered one: odd engines start a round one
round later. With K = 2 and ``OB_DEPTH`` 12 it sustains every map.

Run
---

``python3 model/sweep.py`` (defaults ``--maps 150 --seed 2024 --skew 3 --workers 4``) reproduces every figure
here except the F105 trace, which names its own command. It made 2409 runs in 475 s on 4 processes and wrote
``build/model/sweep.json``.

* Maps: 150 random maps with all 80 slots used and Cm 952 for every client. 100 run with every slice at one word
  per slice clock (full rate) and at most 25 slots per port. 50 run at line rate (valid duty 0.9398) with one port
  of 26 slots. A quarter of the maps give each port runs of neighbouring slots, the rest scatter them. Client sizes
  are 1 to 26 slots. The named maps are the design review's R2 map (ports 0 and 2 only), the R2 pairs on all four
  slices (``r2-full``), both at full and at line rate, the workload map at full rate and the 26-slot map at line
  rate.
* Each run lasts 25 frames from OMFI 19, about 31,000 core cycles or 1.2 multiframes after the first round 0.
  Every slice has a random clock phase and valid phase, a capture that slips one core cycle at random within 50 ps
  of an edge, and a random skew of 0 to 3 rounds against the others.
* Lead is the newest published round of an engine's gating set minus its oldest outstanding read, the quantity
  that declares an overrun at 6. Lag is the same against the slowest slice of the set, so it leaves out the skew. Wait is the
  time a request sits in its queue beyond the one cycle minimum. Latency is pick to port with ready high. Bad
  counts reads that found an overwritten or unwritten word.

Scheduler
---------

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Full rate, overrun
     - Full, lead / lag
     - Line rate, overrun
     - Line, lead / lag
     - Latency
   * - K = 1
     - 4 of 103
     - 6 / 4
     - 0 of 53
     - 4 / 2
     - 3
   * - K = 2
     - 3 of 103
     - 6 / 4
     - 0 of 53
     - 4 / 2
     - 3
   * - K = 3
     - 3 of 103
     - 6 / 4
     - 1 of 53
     - 6 / 3
     - 3
   * - K = 2, rotating ties
     - 13 of 103
     - 6 / 5
     - 16 of 53
     - 6 / 5
     - 3
   * - reorder window of 3
     - 0 of 103
     - 4 / 2
     - 0 of 53
     - 4 / 1
     - 21
   * - K = 1, staggered
     - 2 of 103
     - 6 / 4
     - 0 of 53
     - 4 / 2
     - 3
   * - K = 2, staggered
     - 0 of 103
     - 4 / 2
     - 0 of 53
     - 4 / 2
     - 3
   * - K = 3, staggered
     - 0 of 103
     - 4 / 2
     - 0 of 53
     - 4 / 2
     - 3

No run of any scheduler read a bad word: every overrun was declared before a word was overwritten.

Rotating ties fail the review's map at both rates, as the review found. The two one-client ports want bank 0 and
then bank 4 on the same round, rotation alternates them, and both ports stay on the same round, so neither gains
the age priority. The fixed order runs the same map with a lead of 1.

The unstaggered schedulers fail differently. When the engines are on the same round, only the four banks of that
round's parity are read, and in-order queue heads block each other on them. The oldest-round-first rule pulls a
lagging engine back onto the others' round, so the clustering persists and the lag keeps growing.
``python3 model/sweep.py --trace F105`` runs map F105 (ports of 25, 24, 11 and 20 slots) without skew for two
multiframes. With K = 2 the lag grows from 1 to 5 rounds over the first 600 rounds, three engines overrun after
593 to 632 rounds, and the pattern repeats after the restart. With the staggered gating the lag stays at 1 or 2.
A larger K does not help, because the blocked heads are single clients or the only client on their bank.

Staggering the gating by one round for engines 1 and 3 puts them on the other parity, so each bank is shared by
two engines. K = 1 still fails two maps, and K = 3 gains nothing over K = 2, so K = 2 stays. A reorder window
(any of the first three requests, with the output buffer entry reserved at queue entry to restore the order) also
sustains every map, but a word can then wait for an older one and pick to port reaches 21 cycles against the limit
of 7, so it was rejected.

The staggered gating costs the odd engines one round of lead. Worst lead and lag per port with ready high:

.. list-table::
   :header-rows: 1

   * - Scheduler
     - Rate
     - Port 0
     - Port 1
     - Port 2
     - Port 3
   * - K = 2
     - full
     - 5 / 4
     - 6 / 4
     - 6 / 4
     - 6 / 4
   * - K = 2, staggered
     - full
     - 3 / 1
     - 4 / 2
     - 4 / 2
     - 4 / 2
   * - K = 2, staggered
     - line
     - 3 / 1
     - 4 / 2
     - 4 / 2
     - 4 / 2

Output buffer depth
-------------------

A credit comes back 7 cycles after it was taken (queue entry, pick, macro, crossbar register, output buffer, port,
credit register), so a port needs at least 7 entries for one word a cycle. The worst queue wait at full load was 20
cycles at depth 12, and 34 with the depth at 64 so that credits never limit the queue. Adding that wait to the
round trip overstates the depth, because the long waits fall on requests queued well ahead of need. The depth also
sets how far the K = 2 lookahead can see, which is what F105 needs.

.. list-table::
   :header-rows: 1

   * - ``OB_DEPTH``
     - Runs
     - Overrun
     - Lead / lag
     - Worst wait
   * - 7
     - 156
     - 1 (F105)
     - 6 / 3
     - 20
   * - 8
     - 156
     - 1 (F105)
     - 6 / 3
     - 25
   * - 10
     - 156
     - 1 (F105)
     - 6 / 3
     - 28
   * - 11
     - 156
     - 0
     - 4 / 2
     - 23
   * - 12
     - 156
     - 0
     - 4 / 2
     - 20

The smallest depth that sustains every map with ready high is 11. The design keeps 12, one entry above it.

Fabric ready
------------

Ready was dropped at random with the given duty on every port, on the first 8 random maps with a port of 25 slots
or more and on the workload and 26-slot maps, with the random skew of up to 3 rounds. That gives 4 runs at full
rate and 6 at line rate, and the table counts the ports of 25 (or 26) slots that overran. A port of 25 slots at
full rate needs 0.968 words a cycle and a port of 26 at line rate 0.946.

.. list-table::
   :header-rows: 1

   * - Ready duty
     - 25 slots, full rate, overrun
     - Lead
     - 26 slots, line rate, overrun
     - Lead
   * - 0.975
     - 0
     - 3
     - 0
     - 4
   * - 0.97
     - 0
     - 5
     - 0
     - 4
   * - 0.965
     - 1
     - 6
     - 0
     - 4
   * - 0.95
     - 3
     - 6
     - 0
     - 5
   * - 0.945
     - 3
     - 6
     - 4
     - 6

A port of 25 slots tolerates a ready duty of 0.97 and a port of 26 slots at line rate 0.95, a little above their
demand. A single ready-low stall, once per run on every port, is tolerated for 100 cycles at both sizes without
skew. At 120 cycles 1 port of 25 slots and 4 of 26 slots overran. With up to 3 rounds of skew only 40 cycles
remain, and at 60 cycles 3 ports of 26 slots overran.

Slice skew
----------

Slice 0 was set ahead of the other three by a fixed skew, on the first 12 random maps and the workload and 26-slot
maps. A round lasts 22.95 ns at one word per slice clock and 24.42 ns at line rate.

.. list-table::
   :header-rows: 1

   * - Skew, rounds
     - Skew, ns at full rate
     - Overrun
     - Lead / lag
   * - 2
     - 46
     - 0 of 14
     - 4 / 2
   * - 3
     - 69
     - 0 of 14
     - 5 / 2
   * - 3.5
     - 80
     - 1 of 14
     - 6 / 2
   * - 4
     - 92
     - 12 of 14
     - 6 / 2

The lead is the skew plus the scheduling lag, which is at most 2 rounds with the staggered gating. An overrun is
declared at 6, so the gating tolerates a slice skew of 3 rounds: 69 ns at one word per slice clock and 73 ns at
line rate. The skew and a fabric stall draw on the same margin.

Other results
-------------

* A 26-slot port at one word per slice clock overran once within the run, as the specification states.
* The R2 map, the workload map and the 26-slot map run with no overrun under the staggered K = 2 scheduler at
  both rates, with leads of 1 to 4.
* Not covered: Cm below 952, JC reports during the sweep (every client starts with JC-valid set), slot map
  changes, slice faults and resets. Runs are 1.2 multiframes long, so a drift slower than about one round per
  thousand would not show.
