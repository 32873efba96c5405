Top sign-off
============

The whole sign-off of ``lodm_top`` ran on the routed top F2 with the four signed-off partitions and was recorded
with ``--record``::

    SIGNOFF OPEN lodm_top (not signed off): 27 passed; open: mutants, ir; not applicable: frozen, antenna, rebuilt, faults, record

The first whole run (same layout) failed three items: ``structure`` on three unread APB inputs (the byte address
bits 1:0, which the interface ignores, and ``apb_penable``, which the bridge needs no more since it starts an access
on ``apb_psel``), now listed with their reason; ``record``, which the second run wrote; and ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func SS / shift SS
     - +37.9 / +655.3 ps
   * - hold slack, FF, both modes
     - +9.1 ps
   * - clock latency / skew / port skew / clock slew at TT
     - 297.3 / 48.7 / 15.8 / 23.3 ps
   * - router violations / DRC / LVS
     - 0 / 0 / pass (traced, ASAP7 has no LVS deck)
   * - placed cells / cell area / die
     - 81,112 / 12,117.6 um2 / 198.45 x 218.16 um
   * - cells over all levels
     - 76,144 (the partitions counted once each)
   * - lines / branches covered
     - 98.99% / 98.53%
   * - mutants caught, all / control
     - 83.3% (25 of 30, bar 85%) / 80.0%
   * - power at the workload, SS
     - 181.1 mW, of which 166.6 mW in the 20 register files and 3.8 mW leakage
   * - static IR drop
     - VDD 9.15%, VSS 8.10% against 2%

IR drop
-------

With the bump array started at one corner of the core (the first run), VSS dropped 18.4% at ``u_bank7_lo``: the
eastern 40 um of the die had no VSS bump. The array is now centred on the core in both directions, which brought
VSS to 8.10% and VDD to 9.15%, both at the register files of the southern banks::

    fail drop/VDD: 9.146 % (at most 2), 57.6 mV at u_bank7_lo.u_macro (187.294, 30.72)
    fail drop/VSS: 8.0971 % (at most 2), 51 mV at u_bank6_hi.u_macro (86.206, 30.336)

The load is the larger part of the cause: the register files draw 166.6 mW, against 16 x 2.0 + 4 x 0.6 = 34.4 mW
in the specification, because the kit's typical-only Liberty of the fake register files carries internal power of
its own (1.345 pJ on each clock edge, and more on every input) to which the sign-off adds the specification's
per-macro figure. The top's own cells draw about 14 mW and each partition 2.1 mW. Not done yet: a power view of the
register files that carries the specification's figure alone, and a mesh and macro connections sized for the
load that remains. Both wait for the next layout run.
