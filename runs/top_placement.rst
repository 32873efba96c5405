Top placed timing
=================

Run P7 placed ``lodm_top`` at SS with scan flops, clock gates, 5% OCV and the setup uncertainty in, and missed
``clk_core`` by 50.8 ps (TNS -178.0 ps, 10 endpoints). T0 repeated it on the RTL as committed at that time
(-67.9 ps). The paths were RTL structure, not placement::

    u_engine0.round[0] -> gate_current              -50.8 ps   fanout 10, 8-stage ripple add, 6-level select
    u_engine1.oldest_round -> overrun_detect         -24.7 ps
    u_slice3 rd_round -> u_engine3.gate_following    -20.9 ps   crosses the die
    fp0_ready -> u_outbuf0.store_count               -38 ps     445 ps input budget into a ripple count

Fixes, each in the RTL:

- Each slice's round reaches the engine through a register, and a registered 11-bit difference to the engine's
  round and to its oldest read; the gating and overrun flags are window compares on those differences. The
  publication seen by the engine is one cycle later; the specification's overrun bound was restated (three cycles
  against the 20 that the writer needs).
- The expander keeps a per-operation bit for a client whose first slot is its last, so its pop no longer waits for
  the list read.
- Queue rounds are held as half and remainder, so the pick's rank compare is one 9-bit compare.
- The output buffer uses one-hot pointers and a thermometer fill count, so ``fpN_ready`` drives one select.

.. list-table::
   :header-rows: 1

   * - Stage
     - T0
     - T2
   * - gating
     - +1.8
     - +148.6
   * - overrun
     - -19.7
     - +176.9
   * - context loop
     - -31.0
     - +40.5
   * - context macro read
     - +40.5
     - +84.3
   * - pick
     - 
     - +21.6
   * - address fan-out
     - 
     - +539.5
   * - read convergence
     - 
     - +260.4
   * - ready
     - +17.0
     - +39.7

T2: ``clk_core`` +14.7 ps, TNS 0; slice clocks +329.5 to +516.3 ps; ``clk_apb`` +713.4 ps. The worst path left is
in the slot-list builder (``port[0] -> pending_slot``), which swung between -67.9 and +14.7 ps with placement.
Cells rose by 1,107 to 49,315. Not run on T2: clock tree, routing, hold at FF.
