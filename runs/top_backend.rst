Top back end
============

``lodm_top`` went from placement through the clock tree, repair at SS and FF, global and detailed routing, fill
and the GDS merge with the four routed partitions (``make final-top``). Runs G1 to G7 decided the floorplan and
route settings; F2 is the layout that went to sign-off, and F3, a rebuild from the tree, gave a byte-identical DEF
and netlist.

Cause and fix, run by run
-------------------------

- G1 stopped in pin access (DRT-0073, 5,852 pins of the register files and partitions without an access point).
  The macros had been placed exactly on the site and row grid, which leaves their M4 and M5 pins off the
  routing tracks. They now snap onto the tracks by a few nm, stepping so that the channels stay at 12 um at most
  (11.964 um) and no halo touches the keep-out.
- G3 failed global route (GRT-0232): 881 tracks over capacity on 784 gcell edges, then the repair after global
  route inserted 8,368 buffers against crosstalk over the partitions, and the reroute gave up. The top's logic
  had filled the channels between the partitions and the strip east of them. Soft placement blockages over the
  channels and the strips, and the router's crosstalk cures off (no limit asks for them), fixed it.
- G4 to G6 moved the remaining congestion from strip to strip (north and south of the partition column, then the
  west edge beside the partitions) until every strip had its blockage. G7 ended global route with 52 gcell
  edges over the adjusted capacity by one track each, all with free tracks, beside the odd banks' pins below
  the keep-out. Detailed routing then finished with no violation.
- G5 left one endpoint at -5.3 ps, where a hold buffer on the context macro's read enable drove 11.2 fF; setup
  is now repaired once more after the hold passes.
- The first timing sign-off (S1) failed ``port_buffers`` on ``fp3_ready``, whose buffer placement repair had
  removed; the tree hook now puts a kept buffer on every unbuffered input. It also failed six shift-mode APB
  items at -397 ps, which the 2 ns shift budget of the APB ports cleared.

Scheduled offsets
-----------------

The register-file clock pins are taken off the tree during CTS and hung back on it at their intended latency,
then re-attached twice on the global routes with the routed-minus-placement bias. Placed timing gave no reason for
a register offset: the pick's worst endpoint is the rank register of its one-cycle ranking loop, where launch and
capture move together and an offset gains nothing (+57.0 ps in the placement of F2); the grant registers had
+129.0 ps, the address fan-out +566.0 ps, the read convergence +242.3 ps and the context read +100.1 ps. So every
offset intent is 0 and the list of register offsets is empty; the table from the routed top
(``make offset-table-top``) lists the 40 register-file clock pins with their achieved latency, -14.5 to +7.0 ps
from the mean register arrival at SS and -8.0 to +4.8 ps at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (F2)
     - Setup SS ``clk_core``
     - Hold FF ``clk_core``
     - Hold cells, share
     - Largest offset error
   * - placement
     - +27.1 ps
     - 
     - 
     - 
   * - tree and repair
     - +20.9 ps
     - +10.0 ps
     - 10,042, 5.70%
     - 6.5 ps
   * - global route
     - +19.6 ps
     - +10.0 ps
     - 15,819, 8.42%
     - 15.0 ps
   * - routed, extracted
     - +27.2 ps, TNS 0
     - +9.2 ps
     - 15,819, 8.42%
     - 14.5 ps

Slice clocks at SS +183.8 to +338.3 ps, ``clk_apb`` +750.0 ps; hold at FF at least +11.3 ps on the slice clocks.
The ``clk_core`` tree reaches its sinks in 277.3 to 326.0 ps at SS (skew 48.7 ps, registers, register-file pins and
the partitions' registers flat), 161.5 to 187.1 ps at FF. 81,112 cells, 0.9% SLVT, utilization 62.4% of the
top's own 27,662 um2 after routing. The timing sign-off run on F2 (``--only slack,clocks,electrical``) passed:
setup +37.9 ps, hold +9.1 ps, latency 297.3 ps, skew 48.7 ps, port skew 15.8 ps, clock slew 23.3 ps.

Not done here: the clock tree comes from the tree builder off the north port, with no explicit trunk down the
central strip.
