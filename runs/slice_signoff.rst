Slice sign-off
==============

The whole sign-off of ``lodm_slice`` ran on the routed partition (run B13 of the slice back end: clock tree,
repair at SS and FF, routing on M1 to M6, fill, GDS) and gave SIGNOFF PASS, recorded in ``runs/signoff.csv``
with ``--record``::

    SIGNOFF PASS lodm_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first whole run failed only two items, both of the project's own making: a pending row under which nothing
failed any more (the bench's reset sweep had been fixed) and the missing record. Both were mended and the run was
repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - 113.4 / 157.6 / 182.4 ps
   * - hold slack, func and shift, FF
     - 9.1 ps
   * - setup slack, shift, SS
     - 600.4 ps
   * - clock latency (worst, ``clk_sl`` at SS) / ``clk_core`` at SS
     - 180.5 / 125.9 ps
   * - clock skew / port skew
     - 12.9 / 5.2 ps
   * - clock slew at TT
     - 24.6 ps
   * - power at the workload (SS), of it leakage
     - 2.124 mW, 0.145 mW
   * - static IR drop
     - 0.23% (1.43 mV), against 1.0%
   * - router violations / DRC / LVS
     - 0 / 0 / pass
   * - placed cells / cell area / utilization
     - 8,027 / 1,754.1 um2 / 63.6%
   * - die
     - 74.466 x 40.500 um
   * - lines / branches covered
     - 99.41% / 99.33%
   * - mutants caught, all / control
     - 93.3% / 80.0%

Before the routed run, the slice back end's first attempt had 3,069 hold buffers, 12.15% of cell area against the
8% limit: the location-ordered scan chains linked FIFO flops behind different entry clock gates, so the common
clock path covered only the root buffer and the 5% derates on about 80 ps of tree left those scan inputs short.
Chains stitched group by group behind their clock gates, with the kit's hold cells free for hold repair alone,
brought the share to 2.07% (429 cells). Hold at FF keeps 9.1 ps, which flat timing at the top, 4 to 6 ps worse by
the closing notes, still has to confirm.
