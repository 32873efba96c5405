Runs
====

One row a run that reached a stage and decided something. WNS and TNS are setup at SS, in ps, per clock
(``clk_core`` first, then the worst slice clock); hold, overflow and DRC are blank until the stage that measures
them has run. Area is standard-cell area with every flop counted as a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 16 10 8 8 10 10

   * - Run
     - Level
     - Stage
     - WNS core / slice
     - TNS core
     - Hold
     - Overflow
     - DRC
     - Area um2
   * - C1-C4
     - slice
     - detailed placement
     - crossings -134
     - 
     - 
     - 
     - 
     - 1,043
   * - C8
     - slice
     - detailed placement
     - +125.9 / +405.6
     - 0
     - 
     - 
     - 
     - 1,043
   * - D16
     - slice
     - detailed placement
     - +85.3 / +401.0
     - 0
     - 
     - 
     - 
     - 1,607
   * - P7
     - top
     - detailed placement
     - -50.8 / +384.2
     - -178.0
     - 
     - 
     - 
     - 9,148
   * - T0
     - top
     - detailed placement
     - -67.9
     - -218.7
     - 
     - 
     - 
     - 
   * - T1
     - top
     - detailed placement
     - -15.3
     - -93.8
     - 
     - 
     - 
     - 
   * - T2
     - top
     - detailed placement
     - +14.7 / +329.5
     - 0
     - 
     - 
     - 
     - 9,415

Records: first synthesis and the FIFO depth (``first_synthesis.rst``), the scheduler sweep (``model_sweep.rst``),
the top's area (``top_area.rst``) and the top's placed timing (``top_placement.rst``). C1 to C8 and D16 are runs of
``make place-slice``; P7 and T0 to T2 of ``make place-top``.
