Release runs
============

The release run builds everything from a clean checkout: a fresh clone of the commit in a folder beside the
working copy, with an empty build folder, then ``make release NUM_CORES=8`` (``make signoff`` with the sign-off
command at its release bars, ``--release -j 12``, then ``make handoff``), then the failing cases of the hand-off
read-back and of the offset table (``make test-handoff-checks test-offset-table-top``, from release 1.2 also
``test-eco-corridor``). R5 is release 1.0, R6 release 1.0.1, R9 release 1.1 (grade g1200), R10 and R12 release
1.2 (base grade and g1200).

R1 to R4
--------

- R1, commit 597aaf7, ``make signoff`` with ``--release --record``: both levels were rebuilt from the RTL to GDS
  in under six minutes, and their final DEFs equal those of B14 and F10 line for line, comment lines aside.
  The sign-off command refused both runs at once (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``), so the own checks that read its outputs (flat timing, scan shift,
  clock skew, IR) could not run and failed. The release flags are now ``--release`` alone; the release bars
  compare the figures with ``runs/signoff.csv`` themselves.
- R2, commit 597aaf7, ``make signoff`` with ``--release -j 12`` and ``make handoff``: SIGNOFF PASS at both levels,
  every own check passed, every hand-off read-back passed; 44 min 41 s for ``make signoff``, 47 s for the
  hand-off. The offset table then gave no reason for its offsets and did not count the sinks at the mean, so the
  table was extended before the release run, together with the ``release`` target and the documents.
- R3, commit 2324090, ``make release``: SIGNOFF PASS at both levels, every own check, hand-off read-back and
  failing case passed, 47 min 28 s. Its summary equals R2's in every figure but the bench's simulation time, and
  every item of both sign-off reports reads the same; its views equal R2's by digest except the GDS files, which
  carry the time that they were written, and the offset table. Its offset table gave the intent at SS only, so
  the intent at FF (scaled by the ratio of the mean arrivals, held to the same 20 ps) and each sink's latency
  from the port were added (commit 0b356f3, case ``missed_intent_ff``) and the release was run again.
- R4, commit 0b356f3, ``make release`` on a new machine of the same kind with an empty build folder: SIGNOFF PASS
  at both levels, every own check, hand-off read-back and failing case passed, 48 min 22 s. Every figure of its
  summary that R3's record gives is the same, and its offset table now gives the intent at FF. R3's views were
  not kept, so the two were not compared by digest. The bench then gained checks for the surviving mutants
  (``mutants.rst``, commit 24fdbcc), and the release was run again.

R5, the release
---------------

Commit 24fdbcc, ``make release NUM_CORES=8`` from a clean clone with an empty build folder, then the failing
cases: ``make release`` ran from 22:54:41 to 23:36:12 UTC (41 min 31 s) and the failing cases took 75 s, with
exit status 0 for both.

Verdicts (the sign-off command's last lines)::

    SIGNOFF PASS lodm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ==== 0 failed steps

The release bars' record check passed its 19 items at each level: the 17 recorded figures equal those in
``runs/signoff.csv`` (B14 and F10), so the run changes no recorded figure.

Sign-off excerpts, partition::

    setup/func/SS        0.20497 ns, u_fifo.read_address_q[2]$_DFFE_PP_/QN to u_writer.jc_ok_q$_DFF_P_/D
    output_setup/func/SS 0.11499 ns, u_writer.bw_addr_q[4]$_DFF_P_/QN to bw_addr[4]
    hold/func/FF         0.007288 ns, cfg_msi[42] to u_config.config_hold_q[42]$_DFF_P_/D
    port_skew/func/SS    clk_sl 3.6 ps, clk_core 3.2 ps
    ir                   VDD 0.39905 %, 2.51 mV; VSS 0.32032 %, 2.02 mV (at most 1)
    drc / lvs            258 rules, 0 violations / 0 shorts, 0 of 8526 nets open
    mutants              30 of 30, control 20 of 20; coverage 417 of 417 lines, 177 of 177 branches
    size                 6812 cells, buffers and ties aside (synthesis 6817); placed 8148

Sign-off excerpts, top::

    setup/func/SS        0.042285 ns, u_scheduler.g_queue[0].u_queue.head_bank[3]/QN to u_scheduler.rank_pairs[2]/D
    output_setup/func/SS 0.080636 ns, u_outbuf0.fabric_data[6]/QN to fp0_data[6]
    hold/func/FF         0.00342 ns, sl0_data[4] to u_slice0/in_data[4]
    clocks               latency 316.5 ps, skew 43.1 ps, port skew clk_core 16.5 ps at SS (at most 44.4)
    ir                   VDD 1.6886 %, 10.6 mV; VSS 1.1073 %, 6.98 mV (at most 2), 181 mW
    drc / lvs            258 rules, 0 violations / 0 shorts, 0 of 73478 nets open
    mutants              27 of 30 (1 more proved equivalent), control 19 of 20
    coverage             1359 of 1370 lines, 505 of 511 branches
    size                 49938 cells, buffers and ties aside (synthesis 50060); placed 70363; all levels 77186

The top's worst hold path is the slice data from its input port to the partition's pin, the class that the
specification's zero input hold budget leaves to hold cells.

Own checks (``make signoff`` summary):

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``flat_timing_func_SS`` / ``_FF``
     - ``clk_core`` setup +41.9 ps at SS, hold +9.5 ps at FF; slice clocks setup +208.3 ps or more, hold +9.2 ps;
       ``clk_apb`` setup +710.6 ps, hold +10.5 ps
   * - ``flat_timing_shift_SS`` / ``_FF``
     - ``clk_core`` setup +579.2 ps, hold +9.5 ps; every clock meets
   * - ``clock_skew_lodm_top``
     - ``clk_core`` 366.6 ps, skew 62.6 ps, 17,798 sinks, 40 of them offset; ``clk_sl0`` to ``clk_sl3`` 203.1 to
       203.3 ps, skew 10.8 ps
   * - ``scan_shift_lodm_slice`` / ``_top``
     - 3 chains and 3,205 flops; 17 chains and 28,770 flops; none failed
   * - ``four_state_lodm_top``
     - 349,610 control samples, none unknown
   * - ``hold_share_*``
     - 1.91% (377 cells), 1.80% (2,845 cells)
   * - ``slvt_share_*``
     - 0.16%, 1.33%
   * - ``utilization_*``
     - placed 60.81% and 58.25%, final 63.57% and 59.66%
   * - ``ir_check_lodm_top``
     - VDD 1.008% (6.35 mV), VSS 0.860%; partitions at most 0.554% (``u_slice1`` VDD)

Offset table (``make offset-table-top``, copied into the hand-off)::

    mean register arrival of clk_core: 316.8 ps at SS, 181.6 ps at FF; FF intent = SS intent x 0.573
    offsets in ps against the mean; latency_* is the achieved latency from the clock port
    sink                                      intent achieved  error intent_ff achieved_ff error_ff latency_ss latency_ff  class
    u_bank0_hi.u_macro/wclk                    -60.0    -56.0    4.0     -34.4       -29.5      4.9      260.8      152.1  write
    u_bank0_lo.u_macro/wclk                    -60.0    -57.5    2.5     -34.4       -31.1      3.3      259.3      150.5  write
    u_bank1_hi.u_macro/wclk                    -60.0    -57.9    2.1     -34.4       -35.2     -0.8      258.9      146.4  write
    u_bank1_lo.u_macro/wclk                    -60.0    -52.2    7.8     -34.4       -35.6     -1.2      264.6      146.0  write
    u_bank2_hi.u_macro/wclk                    -60.0    -61.1   -1.1     -34.4       -32.1      2.3      255.7      149.5  write
    u_bank2_lo.u_macro/wclk                    -60.0    -65.6   -5.6     -34.4       -40.5     -6.1      251.2      141.1  write
    u_bank3_hi.u_macro/wclk                    -60.0    -65.9   -5.9     -34.4       -39.4     -5.0      250.9      142.2  write
    u_bank3_lo.u_macro/wclk                    -60.0    -65.6   -5.6     -34.4       -39.0     -4.6      251.2      142.6  write
    u_bank4_hi.u_macro/wclk                    -60.0    -64.1   -4.1     -34.4       -41.3     -6.9      252.7      140.4  write
    u_bank4_lo.u_macro/wclk                    -60.0    -63.7   -3.7     -34.4       -40.8     -6.4      253.1      140.8  write
    u_bank5_hi.u_macro/wclk                    -60.0    -62.5   -2.5     -34.4       -33.9      0.5      254.3      147.7  write
    u_bank5_lo.u_macro/wclk                    -60.0    -61.2   -1.2     -34.4       -32.8      1.6      255.6      148.8  write
    u_bank6_hi.u_macro/wclk                    -60.0    -46.7   13.3     -34.4       -30.5      3.9      270.1      151.2  write
    u_bank6_lo.u_macro/wclk                    -60.0    -48.9   11.1     -34.4       -31.6      2.8      267.9      150.0  write
    u_bank7_hi.u_macro/wclk                    -60.0    -59.2    0.8     -34.4       -33.7      0.7      257.6      147.9  write
    u_bank7_lo.u_macro/wclk                    -60.0    -59.8    0.2     -34.4       -32.1      2.3      257.0      149.5  write
    u_bank0_hi.u_macro/rclk                      0.0     -3.9   -3.9       0.0        -2.3     -2.3      312.9      179.3  read
    u_bank0_lo.u_macro/rclk                      0.0     -3.2   -3.2       0.0        -3.3     -3.3      313.6      178.3  read
    u_bank1_hi.u_macro/rclk                      0.0      0.4    0.4       0.0        -3.7     -3.7      317.2      178.0  read
    u_bank1_lo.u_macro/rclk                      0.0      0.4    0.4       0.0        -0.7     -0.7      317.2      180.9  read
    u_bank2_hi.u_macro/rclk                      0.0     -1.2   -1.2       0.0         0.0      0.0      315.6      181.6  read
    u_bank2_lo.u_macro/rclk                      0.0     -1.0   -1.0       0.0         0.4      0.4      315.8      182.0  read
    u_bank3_hi.u_macro/rclk                      0.0      8.2    8.2       0.0         2.4      2.4      325.0      184.0  read
    u_bank3_lo.u_macro/rclk                      0.0      3.5    3.5       0.0        -1.0     -1.0      320.3      180.6  read
    u_bank4_hi.u_macro/rclk                      0.0     -4.4   -4.4       0.0        -3.3     -3.3      312.4      178.4  read
    u_bank4_lo.u_macro/rclk                      0.0     -5.3   -5.3       0.0        -4.1     -4.1      311.5      177.5  read
    u_bank5_hi.u_macro/rclk                      0.0      3.0    3.0       0.0         5.9      5.9      319.8      187.5  read
    u_bank5_lo.u_macro/rclk                      0.0      6.3    6.3       0.0         9.2      9.2      323.1      190.8  read
    u_bank6_hi.u_macro/rclk                      0.0      0.2    0.2       0.0         0.5      0.5      317.0      182.1  read
    u_bank6_lo.u_macro/rclk                      0.0      0.4    0.4       0.0         2.9      2.9      317.2      184.5  read
    u_bank7_hi.u_macro/rclk                      0.0     -5.3   -5.3       0.0        -1.6     -1.6      311.5      180.1  read
    u_bank7_lo.u_macro/rclk                      0.0     -3.0   -3.0       0.0        -1.5     -1.5      313.8      180.1  read
    u_engine0.u_context.u_macro/wclk           -60.0    -49.6   10.4     -34.4       -31.6      2.8      267.2      150.0  write
    u_engine1.u_context.u_macro/wclk           -60.0    -60.6   -0.6     -34.4       -31.9      2.5      256.2      149.8  write
    u_engine2.u_context.u_macro/wclk           -60.0    -61.5   -1.5     -34.4       -33.3      1.1      255.3      148.3  write
    u_engine3.u_context.u_macro/wclk           -60.0    -47.9   12.1     -34.4       -31.6      2.8      268.9      150.0  write
    u_engine0.u_context.u_macro/rclk             0.0     -2.1   -2.1       0.0        -2.6     -2.6      314.7      179.0  read
    u_engine1.u_context.u_macro/rclk             0.0     -1.8   -1.8       0.0        -1.2     -1.2      315.0      180.4  read
    u_engine2.u_context.u_macro/rclk             0.0      2.6    2.6       0.0         2.7      2.7      319.4      184.3  read
    u_engine3.u_context.u_macro/rclk             0.0      1.7    1.7       0.0         4.1      4.1      318.5      185.7  read

    clk_apb      88 register clock pins of the top at the mean, 0 offset
    clk_core  15874 register clock pins of the top at the mean, 0 offset
    clk_sl0       0 register clock pins of the top at the mean, 0 offset
    clk_sl1       0 register clock pins of the top at the mean, 0 offset
    clk_sl2       0 register clock pins of the top at the mean, 0 offset
    clk_sl3       0 register clock pins of the top at the mean, 0 offset
    partitions: no offset list; their registers, every clk_slN register among them, stay at the mean of their own tree
    register files: 40 clock pins listed above, 20 of them offset
    why u_bank*_*.u_macro/wclk (write): hold at the register-file inputs (50 ps at every corner): 1,150 hold cells with the write clock at the mean; the writes had at least 381 ps of setup at SS
    why u_engine*.u_context.u_macro/wclk (write): hold at the register-file inputs (50 ps at every corner): 1,150 hold cells with the write clock at the mean; the writes had at least 381 ps of setup at SS
    why u_bank*_*.u_macro/rclk (read): at the mean: the bank read convergence had 242 ps of setup at placement, so no class gains from moving it
    why u_engine*.u_context.u_macro/rclk (read): at the mean: an earlier read clock gives the context loop (21.0 ps) what it takes from the read enable (36.0 ps)

Hand-off read-back (``make handoff``)::

    handoff_gds_check: PASS lodm_slice: 72.252 x 40.500 um, 95 cells placed
    handoff_gds_check: PASS lodm_top: 197.586 x 217.620 um, 272 cells placed, lodm_slice x 4, fakeregfile_128x64 x 16 (empty), fakeregfile_32x46 x 4 (empty)
    handoff_views_check: lodm_slice abstract: 545 signal pins, supplies VDD on M6, VSS on M6, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 RVTN RVTP SLVTN SLVTP
    handoff_views_check: lodm_slice SS timing view: 545 pins, 1092 arc sets, 0.63 V, 100.0 C
    handoff_views_check: lodm_slice TT timing view: 545 pins, 1092 arc sets, 0.70 V, 25.0 C
    handoff_views_check: lodm_slice FF timing view: 545 pins, 1092 arc sets, 0.77 V, 0.0 C
    handoff_views_check: PASS lodm_slice
    handoff_views_check: lodm_top abstract: 1197 signal pins, supplies VDD on M9, VSS on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    handoff_views_check: lodm_top SS timing view: 1197 pins, 2396 arc sets, 0.63 V, 100.0 C
    handoff_views_check: lodm_top TT timing view: 1197 pins, 2396 arc sets, 0.70 V, 25.0 C
    handoff_views_check: lodm_top FF timing view: 1197 pins, 2396 arc sets, 0.77 V, 0.0 C
    handoff_views_check: PASS lodm_top
    handoff_netlist_check: PASS lodm_slice.v: 8148 instances, 8524 nets, the same in the netlist and the routed database
    handoff_netlist_check: PASS lodm_top.v: 70387 instances, 73476 nets, the same in the netlist and the routed database
    handoff_netlist_check: PASS lodm_top_flat.v: 102975 instances, 105392 nets, the same in the netlist and the routed database
    handoff_model_check: PASS lodm_slice_slow: 540 ports, setup within -0.21 ps, hold within -0.14 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_slow: 1181 ports, setup within -0.98 ps, hold within +1.00 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_slice_typical: 540 ports, setup within -0.15 ps, hold within -0.08 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_typical: 1181 ports, setup within -1.20 ps, hold within +1.05 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_slice_fast: 540 ports, setup within -0.15 ps, hold within -0.10 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_fast: 1181 ports, setup within -1.01 ps, hold within +0.88 ps (tolerance 5 ps)

Failing cases (``make test-handoff-checks test-offset-table-top``)::

    ok   tests/cases/handoff/flat_without_partition.sh: netlist_lodm_top_flat: instances missing from the netlist
    ok   tests/cases/handoff/gds_partition_missing.sh: gds_lodm_top: placements of lodm_slice
    ok   tests/cases/handoff/lef_without_power_pin.sh: views_lodm_top: no POWER pin
    ok   tests/cases/handoff/lib_cut_short.sh: views_lodm_top: TT timing view does not read
    ok   tests/cases/handoff/model_fast_from_slow.sh: model_lodm_top_fast: faults over
    ok   tests/cases/handoff/model_pin_renamed.sh: model_lodm_slice_slow: in the model
    ok   tests/cases/handoff/netlist_swapped_pins.sh: netlist_lodm_top: nets of the database not in the netlist
    ok   tests/cases/offset_table/beyond_limit.txt: outside +-120 ps
    ok   tests/cases/offset_table/missed_intent.txt: off its intent
    ok   tests/cases/offset_table/missed_intent_ff.txt: at FF is off its intent
    ok   tests/cases/offset_table/no_reason.txt: no reason for its offset
    ok   tests/cases/offset_table/port_register.txt: offset on a port register
    ok   tests/cases/offset_table/synchronizer.txt: offset on a synchronizer

Views of R5 (``MANIFEST.sha256``, written by ``make handoff``). The GDS files carry the time that they were
written, so their digests differ from run to run. Every other view equals R4's by digest, and R5's summary
differs from R4's only in the mutant scores and the bench's simulation time::

    9e1769e6bdf7b22412699304eb4c6e8eac07428b04e617be18541a7d1bc37d56  lodm_slice.gds
    703be761fcda62c01f3a5b50b33bb53bd87fcf8d5a539dd037d746a6f7eac6d6  lodm_top.gds
    e62cf532ded039c0157ad2fdf38545e9e42c911a946233c4c9f55ea52e901523  lodm_slice.lef
    20f5515c10f7ce63ec642789b038c2855333616ebec129edc55c766f462db62d  lodm_top.lef
    69c839386de6c4a5c660f4b466de2ccb4abaa1de15b472329b27d9000b2beea3  lodm_slice_slow.lib
    6a560805f819e737843b1a84f68f64b86fc7417baa398d54bf5c0cad43b751f4  lodm_top_slow.lib
    02fba6c0fb2d7d630df360440d36e640b7f28383eff26de91a625a0a639c2d6b  lodm_slice_typical.lib
    6e520e9a77ebf742ba7debbb4ad801044e1958f1f51963cadc9cbd5cf50c9636  lodm_top_typical.lib
    02cef9f610ff0022e6f1dea81a525cd85b2cd50ac6593ad239975917efc85739  lodm_slice_fast.lib
    05e01afb8109cefe47a995c5dd15cb55a380aed442889ad250d522423e44fa49  lodm_top_fast.lib
    f6dbc0340f2b73a587cd658fd782d03d2d87546245d8d8d8fafae9bdf351dfe5  lodm_slice.v
    43ccae79b4f97743906529783e10f66055b4df2acc8d059c3f47851dcad117d8  lodm_top.v
    6379450fb3588e71cbaec18f8a78b406c97c1069fd91eebcb5abcd3df3454d94  lodm_top_flat.v
    b241249a5236849cd213fbbe8e4b4f17366ffdd321593d54f8e3813c66bd4e05  lodm_slice.spef
    f8bedda58a8224896fda320e3fc8dd7ebd8256de49a5b7d778b29fa2a8deef1c  lodm_top.spef
    8d4289706dd18e6b3786404a5dda6fd4a8205b6eebd17b8fd7242700add5228d  offset_table.txt
    245731015aa7cc7233b3dc600454b005d6252298964fdccaeb274ccbff3e6458  sdc/lodm_slice.func.sdc
    7930ec86b6a296eaf7ec2c8f50d2cac2e3017cd3238210b16b6170293d3e8c9d  sdc/lodm_slice.common.sdc
    27c7df9e475f82ccf77a5a3a334832df05a9c9c3787b96a20700d569808423f2  sdc/lodm_slice.shift.sdc
    7618f03787a7b0eb47ce0a8c568a5cfa607f82103a3825f010a316b3584be9f3  sdc/lodm_top.func.sdc
    b169f1c8fdf64a7bd39d2c917598b43115508a7a66fc85dd36e5ccb97441efe3  sdc/lodm_top.common.sdc
    172d2cd2cca83b5e62a85a7f264a0e8f0a28840db42b0f121d6dd7ad4d2b3db0  sdc/lodm_top.shift.sdc
    762fe2cb429b69f7b22cd1972e802389d42867f9016b3c209e9e343692959f7e  sdc/lodm_top.shift_ports.sdc

Against the README
------------------

Every figure in the README's table and text was compared with R5's summary, its sign-off reports and its offset
table, and they agree. Apart from the mutant scores, every figure also equals R4's and the record of B14 and
F10.

R6, release 1.0.1
-----------------

Release 1.0.1 changes the hand-off views of the top's abstract and adds the timing models of the ``shift``
mode. The release run is the same as R5's: a fresh clone of commit 0ff585a with an empty build folder, ``make
release NUM_CORES=8``, then ``make test-handoff-checks test-offset-table-top``. ``make release`` ran from
01:45:42 to 02:30:03 UTC (44 min 21 s, of which ``make handoff`` took about 65 s) and the failing cases took
75 s, with exit status 0 for both.

Verdicts::

    SIGNOFF PASS lodm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ==== 0 failed steps

The layouts are R5's. The final DEF files of both levels equal R5's line for line, comment lines aside
(231,077 lines for the partition, 2,360,676 for the top), and so does the offset table. R6's summary differs
from R5's only in the bench's simulation time (47.0 s and 54.9 s against 58.6 s and 45.2 s), so every sign-off
figure, own check and offset in the R5 record above holds for R6, and the release bars' record check passed
against ``runs/signoff.csv`` at both levels. Of the views that 1.0 handed off, every one equals R5's by digest
except the GDS files, which carry the time that they were written, and the top's abstract, which 1.0.1 changed.

Keep-out crossing report, written with the top's abstract (``build/handoff/work/keepout.rpt``)::

    keep-out 145.569 85.429 170.569 110.429 um in the block's frame
    cells inside 0, shapes below M6 inside 0
    layer  direction     wires   nets     vias VDD_straps VSS_straps  tracks   free
    M6     horizontal      567    284      912          5          5     390     84
    M7     vertical        671    308      930          2          2     390     23
    M8     horizontal        0      0       59          4          5     312     88
    M9     vertical          0      0       41          4          5     312     88
    supply taps from M9 VDD pins down to M5: 3739 track crossings free on M6, M7 and M8
    supply taps from M9 VSS pins down to M5: 4723 track crossings free on M6, M7 and M8

Hand-off read-back, the lines that 1.0.1 changed or added::

    handoff_views_check: lodm_top abstract: 1197 signal pins, supplies VDD on M9, VSS on M9, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP V6 V7 V8
    handoff_views_check: lodm_top keep-out 145.569 85.429 170.569 110.429 um: open on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4 V4 M5 V5; 4183 shapes of the database inside on M6 M7 M8 M9 V6 V7 V8
    handoff_views_check: lodm_top SS timing view lodm_top_shift_slow.lib: 1197 pins, 2396 arc sets, 0.63 V, 100.0 C
    handoff_views_check: lodm_top TT timing view lodm_top_shift_typical.lib: 1197 pins, 2396 arc sets, 0.70 V, 25.0 C
    handoff_views_check: lodm_top FF timing view lodm_top_shift_fast.lib: 1197 pins, 2396 arc sets, 0.77 V, 0.0 C
    handoff_views_check: lodm_slice SS timing view lodm_slice_shift_slow.lib: 545 pins, 1092 arc sets, 0.63 V, 100.0 C
    handoff_views_check: lodm_slice TT timing view lodm_slice_shift_typical.lib: 545 pins, 1092 arc sets, 0.70 V, 25.0 C
    handoff_views_check: lodm_slice FF timing view lodm_slice_shift_fast.lib: 545 pins, 1092 arc sets, 0.77 V, 0.0 C
    handoff_model_check: PASS lodm_slice_shift_slow: 540 ports, setup within -0.21 ps, hold within -0.14 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_shift_slow: 1181 ports, setup within -0.98 ps, hold within +1.00 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_slice_shift_typical: 540 ports, setup within -0.15 ps, hold within -0.08 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_shift_typical: 1181 ports, setup within -1.20 ps, hold within +1.05 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_slice_shift_fast: 540 ports, setup within -0.15 ps, hold within -0.10 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_shift_fast: 1181 ports, setup within -1.01 ps, hold within +0.88 ps (tolerance 5 ps)

The ``shift`` models compare with flat timing of the ``shift`` mode as closely as the ``func`` models do with
the ``func`` mode, and at the same ports, because the largest differences sit at ports whose paths the two
modes time alike (``scan_out[1]`` and ``scan_in[5]`` at the top). Every other read-back line equals R5's.

The new failing cases, beside R5's, all of which passed again::

    ok   tests/cases/handoff/lef_keepout_obstructed.sh: views_lodm_top: obstruction on M3 over the keep-out
    ok   tests/cases/handoff/lef_keepout_unrouted.sh: views_lodm_top: on M7 in the keep-out are neither obstructed
    ok   tests/cases/handoff/shift_model_fast_from_slow.sh: model_lodm_slice_shift_fast: faults over

Views of R6 (``MANIFEST.sha256``; the constraint files equal R5's)::

    e5a6cbeaade304e50c62918b5e20431e2a3744fa00fc55198aace85cdcaf62be  lodm_slice.gds
    861f13c26a7b0ebfab3259a48b574c610891d6e49bb53f009d290ac63efdc68e  lodm_top.gds
    e62cf532ded039c0157ad2fdf38545e9e42c911a946233c4c9f55ea52e901523  lodm_slice.lef
    7236c61f492e32999ae61c9665871a792b6b6ea3e667aa355691663b3835d628  lodm_top.lef
    69c839386de6c4a5c660f4b466de2ccb4abaa1de15b472329b27d9000b2beea3  lodm_slice_slow.lib
    6a560805f819e737843b1a84f68f64b86fc7417baa398d54bf5c0cad43b751f4  lodm_top_slow.lib
    02fba6c0fb2d7d630df360440d36e640b7f28383eff26de91a625a0a639c2d6b  lodm_slice_typical.lib
    6e520e9a77ebf742ba7debbb4ad801044e1958f1f51963cadc9cbd5cf50c9636  lodm_top_typical.lib
    02cef9f610ff0022e6f1dea81a525cd85b2cd50ac6593ad239975917efc85739  lodm_slice_fast.lib
    05e01afb8109cefe47a995c5dd15cb55a380aed442889ad250d522423e44fa49  lodm_top_fast.lib
    f9ba76a61184f131f05f5ad2629385ab43f169850cb3fd48e20d2a0ea57ba550  lodm_slice_shift_slow.lib
    7d4e2c087d88d59666ca0c74c80da807e4b77733de943413e3e74673f5828089  lodm_top_shift_slow.lib
    20e5d8178ec0d98823005b4ee793121eae72df61d41d3246705bf6998ba8dc06  lodm_slice_shift_typical.lib
    d48dad1946b424a87f398422e27fbb0ba21aaa1e0ffa9b457fbbcebe5bc4b7ab  lodm_top_shift_typical.lib
    efdea1d6d8d2ddf71383d14b95ec7b227d60f9786a36007b0451e35065a00aa7  lodm_slice_shift_fast.lib
    ce5e705f52576ef61b956453730aa67cc387f60ce74ec5b6636e0d069ecd7cbf  lodm_top_shift_fast.lib
    f6dbc0340f2b73a587cd658fd782d03d2d87546245d8d8d8fafae9bdf351dfe5  lodm_slice.v
    43ccae79b4f97743906529783e10f66055b4df2acc8d059c3f47851dcad117d8  lodm_top.v
    6379450fb3588e71cbaec18f8a78b406c97c1069fd91eebcb5abcd3df3454d94  lodm_top_flat.v
    b241249a5236849cd213fbbe8e4b4f17366ffdd321593d54f8e3813c66bd4e05  lodm_slice.spef
    f8bedda58a8224896fda320e3fc8dd7ebd8256de49a5b7d778b29fa2a8deef1c  lodm_top.spef
    8d4289706dd18e6b3786404a5dda6fd4a8205b6eebd17b8fd7242700add5228d  offset_table.txt

Not done: the GDS files of R5 and R6 were compared only through their DEF files, not by a layout comparison of
the streams.

R7, release 1.0 rebuilt after the grade's changes
-------------------------------------------------

The speed grade g1200 changed files that the base grade reads too: the constraints take the core period from one
file, the sign-off configurations share their port budgets, crossings and supply points through common files, the
outline scripts and the attachment of offsets on the global routes take a grade's settings, and the own IR check
reads the common file. To show that release 1.0 still rebuilds unchanged, ``make signoff NUM_CORES=8`` ran from a
fresh clone of commit 64ec93d with an empty build folder, from 04:20:02 to 05:29:12 UTC (69 min 10 s, beside the
grade's runs). The grade's later commits change only its own files, the grade bench and documents.

::

    SIGNOFF PASS lodm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ==== 0 failed steps

Both sign-off runs passed their record check against ``runs/signoff.csv``. The final DEF files of both levels
equal R5's line for line, comment lines aside, and every figure of the summary equals R5's but the bench's
simulation time.

R8, first release run of 1.1 (grade g1200)
------------------------------------------

Commit afb1bc3, ``make release GRADE=g1200 NUM_CORES=8`` from a fresh clone with an empty build folder, from
05:04:54 to 05:53:09 UTC, then ``make handoff GRADE=g1200`` and the failing cases. The layouts equal those of
the recorded run N3 (final DEFs equal), and the record check passed at both levels, but the release bars failed
on mutants::

    SIGNOFF FAIL lodm_slice_g1200 (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lodm_top_g1200 (not signed off): 28 passed; failed: mutants, levels; not applicable: frozen, antenna, rebuilt, faults

At the release bars the sign-off command counts only the design's own bench, which for the grade is the grade
bench, and not the released testbench that stands beside it as a second bench. With its one workload run the
grade bench caught 12 of 30 mutants and 8 of 20 in control logic at the partition, and 14 of 30 and 12 of 20 at
the top (bars 26 and 14). The top's ``levels`` failed because the partition's run did. Every own check, the
offset table, every hand-off read-back and every failing case passed.

The grade bench then gained five runs at the grade's clocks (``alarms``, ``msi``, ``singles``, ``overflow``,
``ready``; ``tb/lodm_tb_grade.rst``), which alone catch 27 of 30 and 19 of 20 at the partition and 26 of 30 and
19 of 20 at the top, and the release was run again.

R9, release 1.1 (grade g1200)
-----------------------------

Commit 298d4f4, the same release run as R8 (``make release GRADE=g1200 NUM_CORES=8`` from a fresh clone with an
empty build folder, the sign-off command at ``--release -j 12``), then ``make handoff GRADE=g1200`` and ``make
test-handoff-checks test-offset-table-top GRADE=g1200``. The release ran from 05:54:12 to 06:32:36 UTC (38 min
24 s), the hand-off took 41 s and the failing cases 83 s, each with exit status 0.

::

    SIGNOFF PASS lodm_slice_g1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top_g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ==== 0 failed steps

The final DEF files of both levels and the offset table equal those of the recorded run N3, and the release
bars' record check passed its 19 items at each level against ``runs/signoff.csv``. At the release bars the grade
bench alone counted: mutants 27 of 30 and 19 of 20 at the partition, 26 of 30 (one more proved equivalent) and
19 of 20 at the top; coverage 100% and 100% at the partition, 97.9% and 97.5% at the top. Its six runs took 18.3
and 18.7 s together. Every other figure is N3's (``g1200_closure.rst``): top setup +49.9 ps and hold +3.3 ps,
partition +80.7 and +6.5 ps, IR 1.76% and 0.49%, 447.0 Gb/s, every own check passed.

Hand-off read-back of the grade (``make handoff GRADE=g1200``), every check passed::

    handoff_gds_check: PASS lodm_top: 197.586 x 217.620 um, 277 cells placed, lodm_slice x 4, fakeregfile_128x64 x 16 (empty), fakeregfile_32x46 x 4 (empty)
    handoff_netlist_check: PASS lodm_top_flat.v: 103282 instances, 105718 nets, the same in the netlist and the routed database
    handoff_model_check: PASS lodm_top_slow: 1181 ports, setup within -0.78 ps, hold within -0.71 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_fast: 1181 ports, setup within -0.76 ps, hold within +0.60 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_shift_slow: 1181 ports, setup within -0.78 ps, hold within -0.71 ps (tolerance 5 ps)
    handoff_model_check: PASS lodm_top_shift_fast: 1181 ports, setup within -0.76 ps, hold within +0.60 ps (tolerance 5 ps)

All 16 failing cases of the hand-off read-back and the offset table failed as they must. Views of R9
(``MANIFEST.sha256``, constraint files left out)::

    dcb67faf02ec6d7669dafb7059f10e20d3f61c07e8595eb6524eb870dfb27ef2  lodm_slice.gds
    7ba32695195f0c8cc847d8650658e2449e1b80afd3f6b41d10ca9b31cb5a717c  lodm_top.gds
    6c5c7f7232d98e4351bda198c7eb404718b6f0a52109808da3ab81834217a02c  lodm_slice.lef
    034ff396e4ff9ea26fc74885a06518c1ed17ff0a64d8a9882581d22bc2912107  lodm_top.lef
    414297537f748d8fb386f737dbb9f732c0e1041887036359e9dfad7fe050ad56  lodm_slice_slow.lib
    d5e7d5becdfd1ed95b8e2988b02571c34d654293feace84c84fd3bd6f3eee003  lodm_top_slow.lib
    92fa92de496d567b625ad13acd160b680e7aabd2fc66614518ddcd08f161ef07  lodm_slice_typical.lib
    8e41a5e78cd86164ea76c6c0db6c5073aaec5e5bd675a5283719dca39f3b9242  lodm_top_typical.lib
    94a5f1246a01dc9eacacecb747c6b146badd23a6f500ad6ead9643698b637cdb  lodm_slice_fast.lib
    03b62824f0544c2cd4d80c66f6e4fcfaaee1110aae7177a3fd5acb6f32e4ef9c  lodm_top_fast.lib
    602e4bed19d4582e2c090e683b5a68fc4257846227f39a04a774b0d6be7b89c1  lodm_slice_shift_slow.lib
    9730f48699d5b1a165f52e64019bd7b2cd9247dd891aee4bd15b8704b0bacf99  lodm_top_shift_slow.lib
    e450b1ab02ef40f389ef3cfcddded0179be81b6ff2aef0339ce41a3635612f83  lodm_slice_shift_typical.lib
    9b32149d5b1b338470cf87586f613146d046dbf27abcaf3b7a219198d1a4e80a  lodm_top_shift_typical.lib
    0c68e6dd31429537b7461c517255c615dba8cd46ce60a980e6ca6c64c9899997  lodm_slice_shift_fast.lib
    088502d6ac9bbe9c1cf9173ec438a731411aec82c43529e4db8de4eb1c45da84  lodm_top_shift_fast.lib
    320bdf18bf31acc8f58444554a065054ce5060f5a2bfbf26589522a5f27cc07d  lodm_slice.v
    6bb09840845bf5c8f6e22eb0708d58bab60a4a793bd86615e7b8a129936a84e9  lodm_top.v
    60e8a040dbd88872fdb915d452cacf4bcc923d37e01425f419c38062959bc238  lodm_top_flat.v
    f0ac1d9880505783e41bb92ee542fae7a8c97823b1cd3fca6785578a7f25a8ff  lodm_slice.spef
    f6d4d903b71ec1c4a890cb169d40194787a6b84c5bc2eefcfec6579136ce09c8  lodm_top.spef
    b45ea367ba918b190a314a6a299cdefd45d0781667c06e8f613fae53a232aa91  offset_table.txt

Release 1.0's ``make signoff`` for this release is R7 (commit 64ec93d): the grade's commits after it change only
the grade's bench, its records and documents.

R10, release 1.2 (base grade)
-----------------------------

Release 1.2 adds ECO 1, the monitor's corridor (``eco1.rst``), to both grades. Commit 7847966, ``make release
NUM_CORES=8`` from a fresh clone with an empty build folder, then ``make test-handoff-checks
test-offset-table-top test-eco-corridor NUM_CORES=8``. ``make release`` now runs, after the released levels,
their own checks and offset table, the ECO's build, the sign-off of ``signoff/lodm_top_eco1.toml``, the ECO's
offset table, the rerouted nets' timing and the own checks on the ECO's layout, and then the hand-off from the
ECO's layout. It ran from 15:21:03 to 16:55:44 UTC (94 min 41 s, beside R11, with two sign-off runs of 12
threads sharing 15 cores), and the failing cases took 2 min 16 s, each with exit status 0.

::

    SIGNOFF PASS lodm_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lodm_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    ==== 0 failed steps

The released layouts are R6's: the final DEF files of both levels equal R6's line for line, comment lines
aside, and the release bars' record check passed its 19 items at each of the three sign-off runs against
``runs/signoff.csv``. The ECO's final DEF equals that of the development run E1 line for line, and so do its
offset table, the flat timing, clock and corridor reports (the corridor report but for the path that it
names). The ECO's sign-off, beside the released one (``build/signoff/lodm_top_eco1``)::

    frozen     netlist, placement, base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes each
               cells added 0, removed 0, resized 0, moved 0; nets rerouted 46
    setup      +41.3 ps SS (released +42.3), +162.2 TT, +215.2 FF; shift +665.3 SS
    hold       +3.4 ps FF (released +3.4), +11.8 TT, +24.2 SS
    clock      skew 43.1 ps, port skew 16.5 ps, slew 24.7 ps; drc 0 violations; router violations 0
    IR         10.64 mV, 1.69%; power 181.0 mW; wire 749,276 um (M6 124,207, M7 75,226)
    bench      446.3 Gb/s; mutants 27 of 30, control 19 of 20; lines 99.2%, branches 98.8%

Own checks on the ECO's layout, all passed: flat timing ``func`` +41.0 ps setup at SS and +9.5 ps hold at FF
(``shift`` the same hold), ``clk_core`` insertion 366.6 ps and skew 62.6 ps net of offsets, slice clocks 203.1
to 203.3 ps with 10.8 ps of skew, scan shift 17 chains of 28,770 flops, hold buffers 1.80%, SLVT 1.33%,
utilization 59.66%, and the corridor::

    corridor: PASS M6 16 of 16 free, M7 16 of 16 free (16 wanted)

The 46 rerouted nets timed before and after (``make eco-nets-top``, ``build/lodm_top/eco1/nets_before.txt``
and ``nets_after.txt``, equal to E1's): worst setup at SS 68.8 ps before and 66.3 ps after, worst hold at FF
28.8 and 26.0 ps. The worst net, before and after::

    net                                layers class          setup_SS   hold_FF length_um  worst setup path
    net14191                           M6     port               68.8     130.9   53.8  u_outbuf0.fabric_data[24]$_DFFE_PP_/QN -> fp0_data[24]
    net14191                           -      port               66.3     133.9   55.9  u_outbuf0.fabric_data[24]$_DFFE_PP_/QN -> fp0_data[24]

Hand-off from the ECO's layout (``make handoff`` inside ``make release``), the lines that 1.2 changed or
added; every other read-back line equals R6's, the top's models included (within 0.98 / 1.20 / 1.01 ps setup
and 1.00 / 1.05 / 0.88 ps hold of flat timing at 1,181 ports)::

    handoff: the top's views from the eco layout in build/lodm_top/eco1
    abstract: corridor M6 16 of 16 tracks free
    abstract: corridor M7 16 of 16 tracks free
    abstract: M6 10 obstructions beside the corridor at the layer's width
    abstract: M7 25 obstructions beside the corridor at the layer's width
    abstract: M6 open over the corridor at 145.569 105.248 197.586 106.304 um
    abstract: M7 open over the corridor at 152.352 85.429 153.408 110.429 um
    handoff_gds_check: PASS lodm_top: 197.586 x 217.620 um, 272 cells placed, lodm_slice x 4, fakeregfile_128x64 x 16 (empty), fakeregfile_32x46 x 4 (empty)
    handoff_views_check: lodm_top keep-out 145.569 85.429 170.569 110.429 um: open on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 V1 M2 V2 M3 V3 M4 V4 M5 V5; 4233 shapes of the database inside on M6 M7 M8 M9 V6 V7 V8
    handoff_views_check: lodm_top corridor M6 open at 145.569 105.248 197.586 106.304 um: 0 obstructions, 0 shapes of the database
    handoff_views_check: lodm_top corridor M7 open at 152.352 85.429 153.408 110.429 um: 0 obstructions, 0 shapes of the database

Keep-out crossing report of the ECO's layout (``build/handoff/work/keepout.rpt``)::

    layer  direction     wires   nets     vias VDD_straps VSS_straps  tracks   free
    M6     horizontal      569    282      925          5          5     390     81
    M7     vertical        680    305      943          2          2     390     37
    M8     horizontal        0      0       59          4          5     312     88
    M9     vertical          0      0       41          4          5     312     88
    supply taps from M9 VDD pins down to M5: 3646 track crossings free on M6, M7 and M8
    supply taps from M9 VSS pins down to M5: 5195 track crossings free on M6, M7 and M8
    corridor M6: 16 tracks at y 105.296 to 106.256 um, 16 free
    corridor M7: 16 tracks at x 152.400 to 153.360 um, 16 free

Failing cases, all 21 passed (they fail as they must), among them the new ones::

    ok   tests/cases/handoff/lef_corridor_edge_wide.sh: views_lodm_top: at the corridor's edge without the layer's design-rule width
    ok   tests/cases/handoff/lef_corridor_obstructed.sh: views_lodm_top: obstruction on M6 over the corridor
    ok   tests/cases/corridor/released_layout.sh: FAIL M6 [0-9] of 16 free, M7 [0-9] of 16 free
    ok   tests/cases/corridor/wide_strap_beside_m6.sh: M6 15 of 16 free
    ok   tests/cases/corridor/wire_across_m7.sh: M7 15 of 16 free

Views of R10 (``MANIFEST.sha256``, constraint files left out; they equal R6's). The partition's views equal R6's
but its GDS, which carries the time that it was written. The top's views all changed, since they come from the
ECO's layout; its netlist holds the same instances and connections as R6's (read-back), written from the ECO's
database::

    5766fae9b9a4189dafc2528fec2820fe890f5e9c9a02898e0293a27677a01bcc  lodm_slice.gds
    6b04c34a794f8f8b2158aefb6612856cfb587e7b8937264b38503f931c9e3b7f  lodm_top.gds
    e62cf532ded039c0157ad2fdf38545e9e42c911a946233c4c9f55ea52e901523  lodm_slice.lef
    6ed3da6ff1bd64e7852d677e9592ec57070d5a3cb84a2d46d355a004a4d9c09f  lodm_top.lef
    69c839386de6c4a5c660f4b466de2ccb4abaa1de15b472329b27d9000b2beea3  lodm_slice_slow.lib
    a233f1b55a9b3058f16aa3436ce588a2351ee6c31b353884fcbaa0fb1b70a336  lodm_top_slow.lib
    02fba6c0fb2d7d630df360440d36e640b7f28383eff26de91a625a0a639c2d6b  lodm_slice_typical.lib
    db72721b779a5703280d4b58cec51f82c179e47bb0afee7ceb198ac5708d6b71  lodm_top_typical.lib
    02cef9f610ff0022e6f1dea81a525cd85b2cd50ac6593ad239975917efc85739  lodm_slice_fast.lib
    3bef88dfae89d007b3c923e9d993e951831113a3ee82fa73596678b7749e3181  lodm_top_fast.lib
    f9ba76a61184f131f05f5ad2629385ab43f169850cb3fd48e20d2a0ea57ba550  lodm_slice_shift_slow.lib
    d9adb514b0952b19e39821bd08d4423af0ee57877ea30bed05889aa20284183e  lodm_top_shift_slow.lib
    20e5d8178ec0d98823005b4ee793121eae72df61d41d3246705bf6998ba8dc06  lodm_slice_shift_typical.lib
    fbeeb8d99c66dc39178daa864debf571f8a0b57d6b9e6e53c4aff17476e92dbf  lodm_top_shift_typical.lib
    efdea1d6d8d2ddf71383d14b95ec7b227d60f9786a36007b0451e35065a00aa7  lodm_slice_shift_fast.lib
    821b62d1ef7a3c55784f363f2e253400d5f77bfbb69869f0c449da1c186ff20b  lodm_top_shift_fast.lib
    f6dbc0340f2b73a587cd658fd782d03d2d87546245d8d8d8fafae9bdf351dfe5  lodm_slice.v
    73877dc9a932984c618065a6f20908df0d9e8b9eca42ba1c16643f4438f06bcf  lodm_top.v
    138db8597b3cbb89c49e7f83c1ea4f817205f4ba44faae41613d85503cdd5103  lodm_top_flat.v
    b241249a5236849cd213fbbe8e4b4f17366ffdd321593d54f8e3813c66bd4e05  lodm_slice.spef
    297e6f4147a3a517793f9377a41e4c66e3fc58a386ceee00c9a33f22d4757718  lodm_top.spef
    51c468166c0f36e5b595c08458c2312c7b734d4cd747d5659d3139c4613ef388  offset_table.txt

``make handoff HANDOFF_TOP_LAYOUT=released`` writes the top's views of release 1.0.1 from the released layout
instead; it was not run in R10.

R11, first release run of 1.2 (grade g1200), killed
---------------------------------------------------

Commit 7847966, ``make release GRADE=g1200 NUM_CORES=8`` from a fresh clone, started with R10 at 15:21:03 UTC.
The partition and the released top gave SIGNOFF PASS (``lodm_slice_g1200`` 28 passed, ``lodm_top_g1200`` 30
passed, record check 19 of 19 at each), every own check and the offset table passed, and the ECO's final DEF
equalled E2's. The sign-off of ``signoff/lodm_top_g1200_eco1.toml`` was then stopped by the machine's memory
limit (the kernel killed the sign-off command's process at 10 GB, while R10's ECO sign-off ran beside it), so
the summary listed ``signoff_lodm_top_eco1`` as failed and ``make release`` ended with status 2 at 16:38:12 UTC.
The release was run again alone (R12). Two sign-off runs of a top do not fit side by side in 48 GB.

R12, release 1.2 (grade g1200)
------------------------------

Commit 7847966, the same run as R11, alone on the machine: ``make release GRADE=g1200 NUM_CORES=8`` from a fresh
clone with an empty build folder, then ``make test-handoff-checks test-offset-table-top test-eco-corridor
GRADE=g1200 NUM_CORES=8``. ``make release`` ran from 16:58:32 to 18:08:28 UTC (69 min 56 s) and the failing cases
took 1 min 47 s, each with exit status 0.

::

    SIGNOFF PASS lodm_slice_g1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS lodm_top_g1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lodm_top_g1200_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    ==== 0 failed steps

The released layouts are R9's (final DEF files of both levels equal line for line, comment lines aside), the
ECO's final DEF equals that of E2, and the release bars' record check passed its 19 items at each of the three
sign-off runs. ``levels`` and ``power`` of the ECO's configuration passed in the release run itself, which puts
the ECO's sign-off beside the grade's partition run (``build/g1200/signoff/lodm_top_eco1``)::

    frozen     netlist, placement, base_layers, clock_tree, ports, pins, pin_order, outline: 0 changes each
               cells added 0, removed 0, resized 0, moved 0; nets rerouted 49
    setup      +50.6 ps SS (released +49.9), +137.2 TT, +179.1 FF; shift +599.4 SS
    hold       +3.3 ps FF (released +3.3), +13.7 TT, +22.4 SS
    clock      skew 62.0 ps, port skew 21.6 ps, slew 23.8 ps; drc 0 violations; router violations 0
    IR         11.08 mV, 1.76%; power 192.6 mW; wire 768,863 um (M6 120,397, M7 73,725)
    bench      447.0 Gb/s; mutants 26 of 30, control 19 of 20; lines 97.9%, branches 97.5% (grade bench)

Own checks on the ECO's layout, all passed: flat timing ``clk_core`` +38.6 ps setup at SS and +9.1 ps hold at FF,
insertion 372.8 ps and skew 63.5 ps net of offsets, slice clocks 202.7 ps with 8.5 ps of skew, hold buffers
1.90%, SLVT 2.32%, utilization 59.64%, and the corridor (M6 16 of 16, M7 16 of 16 free). The 49 rerouted nets
(equal to E2's table): worst setup at SS 59.5 ps before and 63.9 ps after (``net14063``, a fabric port net,
``u_outbuf0.fabric_data[106]`` to ``fp0_data[106]``), worst hold at FF 28.2 and 28.3 ps.

Hand-off from the ECO's layout: every read-back check passed, the abstract open over the corridor (M6 18 and
M7 20 obstructions beside it at the layer's width), the netlists equal to the routed databases (top 69,994
instances, flat 103,282), the top's models within 0.78 / 0.83 / 0.76 ps setup and 0.67 / 0.63 / 0.60 ps hold of
flat timing at 1,181 ports. Keep-out crossing report of the grade's ECO layout::

    layer  direction     wires   nets     vias VDD_straps VSS_straps  tracks   free
    M6     horizontal      637    308     1012          5          5     390     53
    M7     vertical        721    335     1030          2          2     390     32
    M8     horizontal        0      0       59          4          5     312     88
    M9     vertical          0      0       41          4          5     312     88
    supply taps from M9 VDD pins down to M5: 3369 track crossings free on M6, M7 and M8
    supply taps from M9 VSS pins down to M5: 4075 track crossings free on M6, M7 and M8
    corridor M6: 16 tracks at y 105.296 to 106.256 um, 16 free
    corridor M7: 16 tracks at x 152.400 to 153.360 um, 16 free

All 21 failing cases failed as they must. Views of R12 (``MANIFEST.sha256``, constraint files left out); the
partition's equal R9's but its GDS::

    ef4f5845fe274652ddeddc02e709a5d5bd8c22e0176841e76399de0a72ba4527  lodm_slice.gds
    71b149ecb644d9365dba3dbb809ff6e0103de76add904d519a1e908a5e423237  lodm_top.gds
    6c5c7f7232d98e4351bda198c7eb404718b6f0a52109808da3ab81834217a02c  lodm_slice.lef
    5337f83b3b4082e79e743cbe5f08690ec1bf7021ef29468a903f35a8f87355e1  lodm_top.lef
    414297537f748d8fb386f737dbb9f732c0e1041887036359e9dfad7fe050ad56  lodm_slice_slow.lib
    5a1de96f4f0349fcb6f7d4f780cce1767a2e18fca02fe62f11cbdec5251682dc  lodm_top_slow.lib
    92fa92de496d567b625ad13acd160b680e7aabd2fc66614518ddcd08f161ef07  lodm_slice_typical.lib
    c85d9fb15398b88018dd8b1b80931b2a29ac9f458e260be09c337e55097e8c28  lodm_top_typical.lib
    94a5f1246a01dc9eacacecb747c6b146badd23a6f500ad6ead9643698b637cdb  lodm_slice_fast.lib
    296a4bd09765b61da82a78df6501924dcf8d7dce299eaf1607a5b669aa9f740d  lodm_top_fast.lib
    602e4bed19d4582e2c090e683b5a68fc4257846227f39a04a774b0d6be7b89c1  lodm_slice_shift_slow.lib
    69d7ebf3324c12e7348001a9a46ad1d7614e51aa6eb0ecfbb6f07b46a1977cb0  lodm_top_shift_slow.lib
    e450b1ab02ef40f389ef3cfcddded0179be81b6ff2aef0339ce41a3635612f83  lodm_slice_shift_typical.lib
    802674186095727399c3bca696d8941d258e2c244e205a8e9ee12c527b8a2c19  lodm_top_shift_typical.lib
    0c68e6dd31429537b7461c517255c615dba8cd46ce60a980e6ca6c64c9899997  lodm_slice_shift_fast.lib
    49149f56e8cb573ad1e4a9700d423639c7a2cc616d04fef46741200d7236a696  lodm_top_shift_fast.lib
    320bdf18bf31acc8f58444554a065054ce5060f5a2bfbf26589522a5f27cc07d  lodm_slice.v
    1cad66d3f2b3775dbcdb89ed3261005b88f4bae7afffa52ba2e62ebcab51e23a  lodm_top.v
    2fc8f93518aa7db789640acf6df91f7502d19f8d36fba3b62108c5ee445656b7  lodm_top_flat.v
    f0ac1d9880505783e41bb92ee542fae7a8c97823b1cd3fca6785578a7f25a8ff  lodm_slice.spef
    dfa5ee7470ce525df893838465231bf67587210097f2decea3317a41507cf697  lodm_top.spef
    4b99fdff12ef25ecc8cdcb64fddaa6a840bfdb9d1453d9d1339447a598984804  offset_table.txt
