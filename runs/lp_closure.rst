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
