Closure of the 1.2 GHz grade (N1 to N3)
========================================

The grade g1200 is the released RTL and floorplan closed again at ``clk_core`` 833.3 ps. Its baseline (A1,
``g1200_baseline.rst``) is the released layout timed at the grade's constraints: it misses by 18.9 ps on the
flow's reading (11.6 ps on sign-off's) in the pick, the slot list, the context loop and the fabric ports, and
no loop of register groups sums below zero on sign-off's reading. Three builds followed, each with ``make
final-top GRADE=g1200 NUM_CORES=8`` from synthesis.

N1, the released flow at the grade's constraints
------------------------------------------------

Synthesis, placement, the tree and every repair step read the grade's constraints, and the offset list was the
base grade's (write clocks 60 ps early). The repair closed every class with 36 ps or more at the routed stage,
with the tree's insertion and the hold cells about as in 1.0. The offset plan that A1 suggested (rank registers
25 ps late, the engines' result registers 12 ps late) was then reviewed against N1 and dropped (design review SG1
to SG9): N1 had none of the misses it was made for, and the offsets would only have spent hold.

Two faults of N1 stopped its sign-off:

- The read clock of ``u_bank6_lo`` ended 33.4 ps off its intent of 0 (limit 20). On the global routes the second
  round of attachment took every group off by more than 6 ps, and moved this one from 15.5 to 39.9 ps off::

      offsets: round 2, mean 325.1 ps on global routes, largest error 23.0 ps
      offsets: u_bank6_lo.u_macro/rclk                  routed error +15.5 ps, bias  +6.9 ps, BUFx4_ASAP7_75t_L from clknet_leaf_30_clk_core

- The grade's synthesis came out 0.1% smaller (1,556.95 against 1,558.18 um2 at the partition), so the outlines,
  which follow the synthesized area, shrank to 72.198 x 40.500 um and 197.532 x 217.080 um, and sign-off's supply
  points, set for the released outline, missed the mesh::

      FAIL  ir  power.sources: ['M9', 17.08, 216.08] lies on no wire of VDD

N2 attached again only the groups off by more than 15 ps, in up to four rounds: the largest error was 12.7 ps
on the global routes and 16.0 ps after routing. N3 added the released outlines, which the grade takes from the
base grade's synthesized areas (``flow/grades/g1200.mk``).

Before and after
----------------

Worst setup slack at SS of each class, in ps, on the flow's extraction (``make path-classes-top``):

.. list-table::
   :header-rows: 1

   * - Class
     - A1 (released layout)
     - N1
     - N3
   * - fabric ports and ready
     - -10.5
     - +36.3
     - +43.3
   * - context loop
     - -13.4
     - +45.2
     - +44.1
   * - other (slot list)
     - -16.8
     - +50.0
     - +49.4
   * - engine control
     - -0.2
     - +42.7
     - +50.1
   * - pick and ranking
     - -18.9
     - +37.4
     - +55.4
   * - partition boundary
     - +23.8
     - +73.0
     - +86.1
   * - output buffers
     - +2.3
     - +77.3
     - +119.6
   * - read data into the crossbar
     - +110.1
     - +128.1
     - +136.1
   * - memory write
     - +348.1
     - +281.0
     - +283.8
   * - bank read address
     - +396.4
     - +330.2
     - +382.5
   * - hold at FF, all
     - +9.9
     - +8.2
     - +9.2

The tightest loop of N3 is engine 0's issue select on its own feedback (+44.1 ps); in A1 it was the slot list's
``pending_slot`` bank (-9.7 ps on the flow's reading). No loop of one to four groups of N3 is below +44 ps
(``make path-loops-top GRADE=g1200``).

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS / hold FF, flow, ps
     - Largest offset error after routing
     - Die
     - Cells, standard-cell area
   * - N1
     - +37.4 / +8.2
     - 33.4 ps (``u_bank6_lo`` read clock)
     - 197.532 x 217.080 um
     - 71,444, 11,553 um2
   * - N2
     - +23.6 / +7.7
     - 16.0 ps
     - 197.532 x 217.080 um
     -
   * - N3
     - +44.1 / +9.2
     - 14.4 ps
     - 197.586 x 217.620 um
     - 69,970, 11,436 um2

Sign-off of N1: the partition passed (setup +78.5 ps, hold +8.8 ps); the top failed on ``ir`` alone (setup
+36.6 ps, hold +5.8 ps), and the offset table failed on the read clock above. N2 was judged on the flow's reading
only and not signed off.

N3, signed off
--------------

``make signoff GRADE=g1200 NUM_CORES=8 SIGNOFF_RUN_FLAGS=--record`` on commit 64ec93d gave SIGNOFF PASS at both
levels and passed every own check and the offset table::

    SIGNOFF PASS lodm_slice_g1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lodm_top_g1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    ==== 0 failed steps

Sign-off excerpts::

    partition setup/func/SS         0.14198 ns, cfg_enable to u_writer.live_q$_SDFFE_PP0P_/D
    partition output_setup/func/SS  0.080745 ns, u_writer.bw_addr_q[4]$_DFF_P_/QN to bw_addr[4]
    partition hold/func/FF          0.006501 ns, scan_in[2] to u_writer.bw_data_q[18]$_DFF_P_/SI
    partition ir                    VDD 0.49349 %, 3.11 mV; VSS 0.4154 %, 2.62 mV (at most 1)
    top setup/func/SS               0.049882 ns, fp3_ready to u_outbuf3.fabric_valid$_SDFFE_PP0P_/D
    top output_setup/func/SS        0.081893 ns, u_outbuf0.fabric_data[35]$_DFFE_PP_/QN to fp0_data[35]
    top hold/func/FF                0.003281 ns, sl1_data[35] to u_slice1/in_data[35]
    top port_skew/func/SS/clk_core  0.021206 ns (at most 0.041665)
    top ir                          VDD 1.7579 %, 11.1 mV; VSS 1.21 %, 7.62 mV (at most 2), 192.6 mW
    top drc / lvs                   258 rules, 0 violations / 0 shorts, 0 of 73080 nets open
    top mutants                     27 of 30 (1 more proved equivalent), control 19 of 20
    goals                           bench_out_gbps 447 (at least 421); die_area_um2 42999 (at most 43294)

Own checks (``make signoff`` summary): flat ``clk_core`` setup +43.6 ps at SS and hold +9.1 ps at FF in both
modes; ``clk_core`` insertion 371.2 ps with 62.0 ps of skew net of offsets, slice clocks 202.7 ps with 8.5 ps;
scan shift through 3 and 17 chains; four-state run with no unknown control sample; hold buffers 2.63% and
1.90%; SLVT 3.23% and 2.32%; utilization 63.93% and 59.64%; the own IR check at 2.14 and 0.64 mW a register
file passed.

Offset table (``make offset-table-top GRADE=g1200``), in part::

    mean register arrival of clk_core: 303.2 ps at SS, 176.6 ps at FF; FF intent = SS intent x 0.583
    clk_core  15874 register clock pins of the top at the mean, 0 offset
    register files: 40 clock pins listed above, 20 of them offset

The write clocks were achieved at -66.4 to -45.6 ps at SS (intent -60) and -37.4 to -29.8 ps at FF (intent
-35.0), the read clocks at -4.8 to +8.6 and -4.2 to +4.7 ps; every sink was within 14.4 ps of its intent at SS and
5.1 ps at FF.

The top's worst setup path is the fabric ready into its output buffer's valid register, a port register, and its
hold margin (+3.3 ps, the slice data into the partition pin) is the base grade's class and size. Not done: the
grade's coverage and mutant figures come from the released testbench at the base grade's clocks, which counts as
a second bench of the same RTL; the grade's own bench runs only the workload (specification, Speed grade 1.2 GHz).
