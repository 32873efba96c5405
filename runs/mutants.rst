Surviving mutants
=================

Both levels met the mutant bars at sign-off (B14, F10 and the release runs R2 to R4), with survivors left at
each: 4 of 30 and 3 of 20 in control logic at the partition, and 4 of 30 and 3 of 20 at the top. The bench then
gained checks aimed at each survivor, with the RTL and the draw unchanged. Each new check was first seen to fail
on its mutant, applied to a scratch copy of the RTL, and every run passed without it. The runs M1 (before, the
function checks of the clean-checkout CI run on commit 0b356f3) and M2 (after, ``--only
lock,design,bench,coverage,mutants`` on commit 24fdbcc) give:

.. list-table::
   :header-rows: 1

   * - Level
     - M1 all / control
     - M2 all / control
     - Bar
   * - ``lodm_slice``
     - 26 of 30 / 17 of 20
     - 30 of 30 / 20 of 20
     - 26 / 14
   * - ``lodm_top``
     - 26 of 30 / 17 of 20
     - 27 of 30 / 19 of 20
     - 26 / 14

The bench's runs took 46 s in all in M1 and 59 s (top) and 64 s (partition) in M2, with the two M2 runs side by
side on the machine; the runs simulate about 24 us more than before, most of it in ``msi``. The sign-off command
asks for under 40 s, which the bench exceeded before as well.

Partition
---------

- 8, a core-side clear of the raised MSI mismatch that never comes: ``msi`` now has slot 14 accepted with a map
  that mismatches the written one and matches the reset one, and starts 16 core resets at phases spread over the
  8.001 ns in which the slice and core clocks repeat. No MSI cause may rise after a reset. The mutant shows at
  only some phases (1 of 16 at seed 1), so the catch rests on the sweep.
- 9, the output stage of the read-pointer synchronizer stuck at 1: ``overflow`` fills each drained FIFO with
  exactly eight words, four times, from slots 12 to 15, so the read pointer is met at every phase of its low two
  bits. None may overflow, and nine words must. The mutant reports full at seven.
- 15, the mismatch compared before the configuration is valid: caught by the same slot 14 check in ``msi``.
- 16, the decode strobe held: ``jcstep`` pauses slice 0 for five words after every JC3, so each report waits for
  its payload word while the slot's Cm is written, and a step of one then decodes off by one.
- 94 and 96, BIP-8 and OMFI read while out of frame: ``alarms`` sends BIP-8 errors in the two frames after slice 1
  comes back in frame, which must not count, and checks that slice 1 regains multiframe at the third OMFI reading
  after its kept count was made wrong.
- 104, the write pointer advanced without a word: caught by the drained fills of ``overflow`` and by ``jcstep``.

Top
---

- 28, a bit of the last of 12 request-queue entries: ``ready`` holds ports 0 and 3 low for 110 cycles around a
  stall of port 1, so that engine 1's queue fills to all 12 credits. 110 cycles is past the 100 that the
  specification tolerates, so an overrun is allowed there, but every word is checked. The queue reaches 12 only at
  this phase of the stalls against the rounds.
- 97 and 98, a JC report of TS 4.4 dropped, and the client on TS 2.4 taken as changed at every rebuild: ``ready``
  adds client 66 on TS 4.4 in traffic, which must be released at the next multiframe, and every other client must
  go on through the rebuild.

Left, and listed in the release notes:

- 7, the landing place of a request when engine 2's queue holds 12 and takes one in the same cycle. A request
  takes a credit and a port has 12, so a full queue never takes a request; no input reaches the fault.
- 5, the rank of engines 1 and 2 inverted in one case of the bank arbitration. It moves one grant by a cycle and
  leaves every client's words and their order unchanged; it could show only as an overrun at an exact margin, and
  the bench checks no grant timing.
- 20, slice 2's write enable of the upper half of bank 5 stuck. Those writes land in the odd round seven rounds
  back, which is still read only at a lead of six, within about three cycles before an overrun is declared.
  Catching it needs stalls swept cycle by cycle to that edge, each overrun costing up to a multiframe (22 us).
- 103, engine 1 losing a cycle a round while its last released client is below 62. It shows only on a port with
  25 or more one-slot clients, as an overrun after about 500 rounds; no run has such a map on port 1.
