Surviving mutants of the low-power top
======================================

The mutant check of ``lodm_top_lp`` in the sign-off run L5 caught 24 of 30 drawn mutants against a bar of 26,
and 19 of 20 in control logic against 14. Three of the survivors are new with the low-power gates (10, 13 and
26), and four survive in the released design too (5, 7, 20 and, in control logic, 104). We read each one in
the RTL to find what it changes at the ports, and answered those that a port can show with an extra bench,
``tb/lodm_tb_lowpower.sv`` (notes in ``tb/lodm_tb_lowpower.rst``), listed in ``signoff/lodm_top_lp.toml``.
The RTL, the released bench and the draw are unchanged.

Run M3 is ``signoff run signoff/lodm_top_lp.toml --only design,bench,coverage,mutants -j 3`` at commit
8667d4a. It took 22 min 43 s.

.. list-table::
   :header-rows: 1

   * - Check
     - L5
     - M3
     - Bar
   * - mutants, all
     - 24 of 30 (1 proved equivalent)
     - 27 of 30 (2 proved equivalent, 1 set aside)
     - 26
   * - mutants, control
     - 19 of 20 (1 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - 14
   * - mutants, all, the design's own bench alone
     - 24 of 30
     - 25 of 30 (83.3%)
     - 26 at a release
   * - coverage, lines / branches
     - 99.07% / 98.24%
     - 99.28% / 98.44% (own bench alone 99.1% / 98.2%)
     - 90%
   * - bench, the released runs
     - pass, 67 s in all
     - pass, 65 s in all
     - under 40 s asked

The mutant check printed ``PASS mutants 2 of 2 items passed, 1361 s`` with the survivors 5, 7 and 20. Each
of the new runs passed with no mutant on (jcqueue 4.4 s, port25 3.3 s).

Each survivor
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 44 18

   * - Mutant
     - Change
     - What the ports see
     - M3
   * - 10
     - ``u_slice1.u_jc.expected_q[8]`` stuck at 1
     - The JC decode of slice 1 compares a step of one with an expected Cm whose bit 8 is 1. On a slot whose
       Cm has bit 8 at 0 a good step is then bad: it counts in ``JC_ERROR_COUNT``, and the client keeps its old
       Cm, so its words go wrong in the next multiframe. The released bench steps slice 1 only at 500 and 499,
       both with bit 8 at 1.
     - caught by jcqueue, at multiframe 3 round 15 (44.2 us)
   * - 13
     - ``u_jc_router.pending_client[3][4]`` to 0 on the hold path
     - Under the define the pending reports are clocked only in cycles where some slice reports. A report of
       slice 3 waits behind a lower slice's report for the same engine. If another slice reports meanwhile,
       bit 4 of its client falls, and the Cm goes to the client 16 below on the same port, while its own
       client never gets a good report. Run r2 has slices 1 and 3 reporting in one cycle, but no report
       follows while slice 3's waits.
     - caught by jcqueue, at multiframe 2 round 3 (22.06 us)
   * - 104
     - ``u_engine1`` sees bit 30 of its remaining clients as set when it counts them
     - The round of engine 1 ends a cycle late whenever its last released client of the round is below 62.
       That costs nothing below the port's limit. At 25 one-slot clients and one word per slice clock the
       engine needs 26 cycles a round against the 25.8 that a round lasts, and it overruns.
     - caught by port25, an overrun and restart at multiframe 2 round 530 (35.1 us)
   * - 26
     - ``'!in_frame'`` stuck at 0 in the PSI capture enable of slice 0
     - Nothing. Out of frame the gate still opens at every header word of row 1 (the MFAS take), and the only
       register that the mutant leaves unclocked is the flag that the frame before carried a first MSI byte,
       which clears at that word instead. The frame tracker changes its state only at that word, so the flag
       is always cleared before the slice is in frame again, and it is read only at the PSI word of a frame
       in frame and in multiframe.
     - set aside by the command's rule, without proof, and redrawn
   * - 5, 7, 20
     - the rank of engines 1 and 2 in one grant case, where a request lands when engine 2's queue is full,
       slice 2's write enable of the upper half of bank 5 stuck at 1
     - As in the released design (``mutants.rst``): one grant a cycle later with the same words, a state that
       no input reaches, and writes that show only at an exact overrun margin.
     - survived

Before M3 we applied 10, 13, 26 and 104 by hand to copies of the RTL outside the repository and ran the two new
runs in the simulator at seeds 1 to 7. 10 and 13 failed jcqueue at every seed and 104 failed port25 at every
seed, at the same places as in M3. 26 passed both runs, as its reading says. A probe on the copy (not
committed) showed the JC reports of slices 1 to 3 in one core cycle and slice 0's one or two cycles later in
every frame of jcqueue. The first jcqueue, at commit 5f88331, left bit 0 of every stepping slot's expected Cm
at 1, and commit 8667d4a mended the base values before M3.

Open
----

- A release counts the design's own bench alone, which caught 25 of 30 in M3, below the mutant bar of 26. The
  design's testbench file is no longer locked, and its jcstep, port26, drift and ready runs now take the
  corners of these runs and of the scheduler testbench (commits 34fd3bb to 2c8734c): on the RTL of commit
  ed798ba, with its own draw, it catches 28 of 30 alone at the low-power top (run X5,
  ``runs/scheduler_margin.rst``).
- The released runs took 65 s in M3, over the 40 s that the command asks for; the new runs add 7.7 s.
- jcqueue meets three reports in one cycle only because the slice clocks share one phase. port25 catches
  104 only because 25 one-slot clients at one word per slice clock leave the engine 0.8 cycles a round.
- Not run: gate-level simulation of the new runs, the release bars, the partition ``lodm_slice_lp``.
