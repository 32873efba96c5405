Low-power derivative: closure to sign-off
=========================================

From the first routed low-power top (L5, ``runs/lp_baseline.rst``) to the recorded sign-off run. Every run is
``make ... VARIANT=lp NUM_CORES=8`` in ``build/lp``; the sign-off command ran with ``-j 12`` on the top and
``-j 4`` on the partition.

The partition
-------------

The partition's layout is L1's, unchanged since. Its sign-off (``signoff run signoff/lodm_slice_lp.toml -j 4
--record``, commit b6e0d30, layout of commit 7e081e9's RTL) passed every check:

::

    SIGNOFF PASS lodm_slice_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +114.9 ps at SS, hold +9.8 ps at FF, 1.931 mW against the compact partition's 2.16 mW, and 30 of 30
and 20 of 20 mutants caught.

L5: the first sign-off of the top
---------------------------------

``signoff run signoff/lodm_top_lp.toml -j 12 --record`` on L5 (commit b416998) passed 27 checks and failed two:

::

    fail hold/func/FF: -0.001519 ns (at least 0), u_engine0.result_context[25]$_DFF_P_/QN to
      u_engine0.u_context.u_macro/wdata_in[25]; 21 of 35119 endpoints miss, by 0.0166 ns in all
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Both power goals were met by far: ``power_mw`` 68.554 (at most 100), ``cell_power_mw`` 5.980 (at most 11.0).

- Hold. ``u_engine0``'s context write clock ended 15.2 ps later than its intent of -60 ps, and the write data's
  hold at the macro's 50 ps went with it. On global routes the last step had moved that gate to +11.4 ps.
- Mutants. The draw holds three survivors in the low-power gating (10, 13 and 26) besides the released design's
  four (5, 7, 20 and the control mutant 104); see Mutants below.

L6 and L7
---------

- L6 (commit 2a91c5c): the step after the repair on global routes takes groups left more than 8 ps off, in up to
  two passes. Routed, every register-file pin came within 15.6 ps of its intent, but hold missed by 0.9 ps at FF
  on 15 endpoints of the same context write data: the first pass had moved ``u_engine0``'s gate 31 ps later
  (-18.8 to +12.8 ps) after the hold repair had been made.
- L7 (commit dee45da): after the gates move on global routes, hold is repaired once more in both modes, and
  setup after it. Routed on the flow's extraction: ``clk_core`` setup +19.5 ps at SS, hold +8.5 ps at FF, the
  slice clocks' hold +1.9 ps (``clk_sl3``) and more, every register-file pin within 15.4 ps of its intent at SS and
  12.3 ps at FF, net skew 73.7 ps, 5,055 hold cells (2.98% of the cell area).

L7's sign-off
-------------

``signoff run signoff/lodm_top_lp.toml -j 12 --record`` on L7 (commit dee45da), in the folder that ``make
signoff`` uses, after the partition's run had finished:

::

    FAIL  mutants      1 of 2 items passed, 1969 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  slack        42 of 42 items passed, 655 s
    PASS  power        8 of 8 items passed, 1100 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... power_mw=68.56 ... setup_slack_ns=0.026366 hold_slack_ns=0.007291 ... cell_power_mw=5.9867
    SIGNOFF FAIL lodm_top_lp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna,
      rebuilt, faults, record

The power check annotated 100% of 289,909 pins from the workload, the gated clock nets among them. IR drop
0.56% VDD and 0.53% VSS (compact: 1.97% and 1.67%). Port skew of ``clk_core`` 22.8 ps at SS against 44.4 ps,
the port registers behind the output buffers' gates included (design review, L3). The record
(``runs/signoff.csv``) holds the partition's run and L7. The mutant item stood in ``signoff/pending`` at that commit; the
survivors are in ``runs/lp_mutants.rst``. With that row, a run of the configuration ended SIGNOFF OPEN at best,
and the derivative is not signed off.

Own checks on L7
----------------

``make own-checks VARIANT=lp NUM_CORES=6`` on L7's layouts and sign-off runs: 0 failed steps.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing, ``clk_core``, func / shift
     - setup +24.6 / +623.0 ps at SS, hold +7.3 / +7.3 ps at FF
   * - clock insertion and skew net of offsets, flat
     - ``clk_core`` 406.8 ps, 73.1 ps over 17,810 sinks (40 offset); slice clocks 203.5 to 203.7 ps, 10.8 ps
   * - scan shift
     - 3 chains of the partition, 17 of the top (28,782 flops)
   * - four-state run of the control outputs
     - 349,610 samples known after reset
   * - hold buffers, SLVT cells
     - partition 2.23%, 0.10%; top 2.98%, 1.50%
   * - utilization, placed / routed
     - partition 71.3% / 75.0%; top 67.0% / 69.3% of its own area
   * - IR at the specification's macro power
     - 0.623% VDD, 0.578% VSS; at most 0.663% at a partition (``u_slice3`` VSS)
   * - corridor
     - 16 of 16 M6 and 16 of 16 M7 tracks free

The offset table (``make offset-table-top VARIANT=lp``) passes: every register-file pin within 15.4 ps of its
intent at SS (``u_engine0.u_context.u_macro/wclk``, -44.6 against -60) and 12.3 ps at FF, each behind its gate,
clock slew 29.5 to 54.4 ps at SS. In part::

    sink                                      intent achieved  error intent_ff achieved_ff error_ff ... slew_ss  class  gate
    u_bank0_hi.u_macro/wclk                    -60.0    -53.7    6.3     -34.1       -31.3      2.8 ...  52.5  write  g_bank_gate\[0\].u_write_gate.u_icg
    u_bank1_hi.u_macro/rclk                      0.0     10.5   10.5       0.0        12.3     12.3 ...  44.9  read  g_bank_gate\[1\].u_read_gate.u_icg
    u_engine0.u_context.u_macro/wclk           -60.0    -44.6   15.4     -34.1       -24.1     10.0 ...  29.5  write  u_engine0.u_context_write_gate.u_icg

Worst paths by class (``make path-classes-top VARIANT=lp``, flow's extraction): the gate enables keep +86.7 ps
of setup at SS (the flop gates; ``u_reset_sync_core`` into ``u_engine0.u_count_gate``) and +116.7 ps (the
register-file gates; ``u_engine3.released[1]`` into its context read gate), and +59.7 and +109.2 ps of hold at
FF. The closest class is the pick, +19.5 ps.

Hand-off
--------

``make handoff VARIANT=lp`` wrote the derivative's views into ``build/lp/handoff`` from L7's routed top with the
corridor file of its floorplan: 19 read-back checks passed (views, netlists, GDS, the timing models of both
levels in both modes and three corners within 0.94 ps of the layout's timing). ``make test-handoff-checks
VARIANT=lp``: 12 of 12 failing cases refused as expected; ``make test-offset-table-top VARIANT=lp``: 6 of 6.

Rebuild checks
--------------

- U0 (commit ae00267 with the offset table's gate case): the compact top rebuilt from synthesis with the new
  clock-tree scripts and the register-file gates in the RTL, without the define. Its synthesized netlist and the
  final DEF files of both levels are equal to R13's, and the offset table with the gate check on refuses all 40
  of its pins (``make test-offset-table-gates VARIANT=compact``). The later changes to the flow (commits b6e0d30 to dee45da) act only on gated
  groups, as read in the scripts; the compact top was not rebuilt after them, which release 1.4's run of the
  compact derivative's ``make signoff`` will do.
- U1 (a clean clone of commit dee45da, ``make final-slice views-slice synth-top`` at 4 threads, for the base
  grade, ``GRADE=g1200`` and ``VARIANT=compact``): all six synthesized netlists are byte-equal to those of their
  releases, the base grade's and the compact derivative's to release 1.3's (commit 300e336, R14 and R13), the
  grade's to release 1.1's (commit 298d4f4, rebuilt from a clean clone for this comparison).

Power by class
--------------

``make power-classes VARIANT=lp NUM_CORES=4`` on L7's layouts and sign-off runs (``build/lp/reports/power_classes.txt``),
in mW at SS. The sign-off's tables add up to its figures; our whole run gives 68.619 against its 68.560.

.. list-table::
   :header-rows: 1

   * - Class
     - Compact, sign-off (L0)
     - Low-power, sign-off (L7)
     - Low-power, window
   * - register files' clock pins
     - 121.034
     - 17.794
     - 39.855
   * - register files' other pins and leakage
     - 2.656
     - 2.657
     - 2.984
   * - register files at the specification's figure
     - 34.400
     - 34.400
     - 34.400
   * - partitions (4)
     - 8.642
     - 7.723
     - 7.993
   * - top: flops behind gates / not behind gates
     - 0.120 / 6.513
     - 0.520 / 0.420
     - 4.936 / 0.439
   * - top: clock buffers / clock gates
     - 4.682 / 0.144
     - 1.997 / 0.183
     - 4.029 / 0.224
   * - top: combinational / leakage
     - 1.663 / 0.691
     - 1.660 / 1.206
     - 4.673 / 1.197
   * - total
     - 180.545
     - 68.560
     - 100.730

Each bank pair's write clock draws 1.995 mW (the write enables are high on a third of the cycles) and its read
clock about 0.20 mW; each context memory's ports 0.010 to 0.042 mW. At the top 15,586 of 15,974 flops now sit
behind gates (9,948 of 15,962 in the compact release), and 2,817 of a partition's 3,243 (2,583). The top's
leakage rose from 0.691 to 1.206 mW; we did not trace it by cell. In the traffic window the
gated classes wake up: the top's own cells draw 15.5 mW against the compact's 18.7, and the register files' clock
pins 39.9 mW against 121.0.
