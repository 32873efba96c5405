First synthesis and the FIFO depth
==================================

``lodm_slice`` was synthesized at the planned ``FIFO_DEPTH`` of 8 and at 16, the top of the usable range, at the
SS corner with LVT as the main flavour, before scan insertion (``make synth-slice``, and ``FIFO_DEPTH=16`` as a
make override for the second count).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at depth 8
     - Cells at depth 16
   * - two-clock FIFO
     - 1,522
     - 2,855
   * - bank writer (with the FIFO's read mux)
     - 1,080
     - 1,764
   * - configuration and status crossings
     - 560
     - 561
   * - PSI and MSI
     - 258
     - 259
   * - BIP-8
     - 252
     - 262
   * - frame tracker and input register
     - 238
     - 239
   * - OMFI tracker and tags
     - 183
     - 179
   * - JC decode
     - 130
     - 130
   * - partition level and reset synchronizers
     - 370
     - 378
   * - total
     - 4,593
     - 6,627

The depth-8 count is from the flow's synthesis (run C8 of the slice flow notes); the depth-16 column is from the
same script with the override. The partition is far below the planned 20,000 instances: the plan's estimate
counted about 2,400 um2 of cells, and the synthesized units need 1,043 um2 at depth 8 with the flops counted as
scan flops. Nothing was added to reach the estimate.

The specification sets ``FIFO_DEPTH`` within its usable range, the even depths 8 to 16, to come nearest the
planned size, so 16 was chosen. A deeper FIFO also leaves ten spare entries over the five that the writer can see in
use at full rate (FIFO unit test), which covers a slower core clock phase or a longer synchronizer.
