LODM interface
==============

LODM is seen at two levels. Chip integration sees ``lodm_top``. The slice partition ``lodm_slice`` is hardened once
and placed four times inside it, so its ports are also a hand-off boundary. Every figure below is in core clock cycles
unless it names another clock.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_sl0`` .. ``clk_sl3``
     - in
     - own
     - Slice clock of line slice N, 875 MHz. West edge, at its slice.
   * - ``clk_core``
     - in
     - own
     - Core clock, 1.125 GHz. North edge.
   * - ``clk_apb``
     - in
     - own
     - APB clock, 100 MHz. North edge.
   * - ``rst_sl0_n`` .. ``rst_sl3_n``
     - in
     - async
     - Reset of the slice clock domain of slice N, active low. Asserted asynchronously, released through a synchronizer.
   * - ``rst_core_n``
     - in
     - async
     - Reset of the core clock domain, active low.
   * - ``rst_apb_n``
     - in
     - async
     - Reset of the APB clock domain, active low.
   * - ``slN_data[127:0]``
     - in
     - ``clk_slN``
     - One 16-byte word of the OTUC frame of slice N. Byte 0 (column 1 of the row) is ``slN_data[127:120]``.
   * - ``slN_valid``
     - in
     - ``clk_slN``
     - ``slN_data`` holds a word. There is no ready: every valid word is taken.
   * - ``slN_sof``
     - in
     - ``clk_slN``
     - With ``slN_valid``: this word is word 0 of row 1 of a frame.
   * - ``fpN_data[127:0]``
     - out
     - ``clk_core``
     - One 16-byte client word on fabric port N.
   * - ``fpN_valid``
     - out
     - ``clk_core``
     - ``fpN_data`` and ``fpN_tag`` hold a word. A word moves when ``fpN_valid`` and ``fpN_ready`` are both high at a rising edge.
   * - ``fpN_tag[6:0]``
     - out
     - ``clk_core``
     - Client number of the word, 32N to 32N+31.
   * - ``fpN_ready``
     - in
     - ``clk_core``
     - The fabric takes the word. It may fall at any time, for any length.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - ``clk_apb``
     - APB control (AMBA APB protocol, version 2.0).
   * - ``apb_paddr[11:0]``
     - in
     - ``clk_apb``
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - ``clk_apb``
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - ``clk_apb``
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - ``clk_apb``
     - Access complete.
   * - ``apb_pslverr``
     - out
     - ``clk_apb``
     - Error response, with ``apb_pready``.
   * - ``apb_irq``
     - out
     - ``clk_apb``
     - Interrupt, level, high while any enabled cause is pending.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. 0 in functional mode.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - per chain
     - Scan chains. Chain 3s+c is chain c of slice s (c = 0 and 1 on the slice clock, 2 on the core clock).
       Chains 12 to 15 are the top's own core clock chains, chain 16 the APB clock chain.

Slice partition ports
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk_sl``
     - in
     - own
     - Slice clock.
   * - ``clk_core``
     - in
     - own
     - Core clock.
   * - ``rst_sl_n``, ``rst_core_n``
     - in
     - async
     - Raw resets of the two domains. The partition synchronizes each itself.
   * - ``in_data[127:0]``, ``in_valid``, ``in_sof``
     - in
     - ``clk_sl``
     - The slice input, as ``slN_*`` at the top.
   * - ``bw_we[1:0]``
     - out
     - ``clk_core``
     - Write enable of the even-round (bit 0) and odd-round (bit 1) bank of this slice.
   * - ``bw_addr[6:0]``
     - out
     - ``clk_core``
     - Bank word address ``{j[2:1], ts}``.
   * - ``bw_data[127:0]``
     - out
     - ``clk_core``
     - Bank write data.
   * - ``rd_round[9:0]``
     - out
     - ``clk_core``
     - Last completed round j (0 to 951) of the current multiframe.
   * - ``rd_live``
     - out
     - ``clk_core``
     - The slice is in frame, in multiframe, aligned, enabled and not stalled, so ``rd_round`` may gate reads.
   * - ``jc_valid``
     - out
     - ``clk_core``
     - One-cycle JC report.
   * - ``jc_ts[4:0]``
     - out
     - ``clk_core``
     - Slot (0 to 19) whose justification control was received.
   * - ``jc_cm[9:0]``
     - out
     - ``clk_core``
     - Decoded Cm, after the increment or decrement of the slot's expected Cm where the indicators ask for one. No
       meaning when ``jc_ok`` is low.
   * - ``jc_ok``
     - out
     - ``clk_core``
     - CRC-8 good, decode succeeded and Cm at most 952.
   * - ``cfg_msi[159:0]``
     - in
     - ``clk_core``
     - Expected MSI byte of each slot, slot ts in bits 8ts+7 to 8ts.
   * - ``cfg_msi_select[4:0]``
     - in
     - ``clk_core``
     - Slot whose accepted MSI the status returns, 0 to 19.
   * - ``cfg_enable``
     - in
     - ``clk_core``
     - Slice enable.
   * - ``cfg_load``
     - in
     - ``clk_core``
     - One-cycle pulse: ``cfg_msi``, ``cfg_msi_select`` or ``cfg_enable`` changed and must be sent to the slice
       clock.
   * - ``sts_in_frame``, ``sts_lof``, ``sts_in_mf``
     - out
     - ``clk_core``
     - Slice status as last received from the slice clock.
   * - ``sts_msi_mismatch``
     - out
     - ``clk_core``
     - OR of ``sts_msi_slot_mismatch``.
   * - ``sts_msi_slot_mismatch[19:0]``
     - out
     - ``clk_core``
     - Bit ts: the accepted MSI of slot ts is valid and differs from the expected one.
   * - ``sts_msi_mismatch_raised``
     - out
     - ``clk_core``
     - One-cycle pulse: a status arrived in which a bit of ``sts_msi_slot_mismatch`` is set that was clear in the
       one before.
   * - ``sts_msi_accepted[15:0]``
     - out
     - ``clk_core``
     - Accepted MSI of slot ``sts_msi_accepted_slot``, ``{first byte, second byte}``; 0 while not valid.
   * - ``sts_msi_accepted_valid``
     - out
     - ``clk_core``
     - That slot has an accepted MSI.
   * - ``sts_msi_accepted_slot[4:0]``
     - out
     - ``clk_core``
     - The select with which the value was read in the slice clock (echo of ``cfg_msi_select``); 31 while the
       crossing's handshake runs.
   * - ``sts_fifo_overflow``
     - out
     - ``clk_core``
     - Sticky: the FIFO dropped a word because it was full. Cleared by the slice reset only.
   * - ``sts_pt[7:0]``
     - out
     - ``clk_core``
     - Last received payload type.
   * - ``sts_bip_count[15:0]``
     - out
     - ``clk_core``
     - Frames with a BIP-8 mismatch, wrapping.
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - per chain
     - Scan. Chains 0 and 1 on ``clk_sl``, chain 2 on ``clk_core``.

Every core clock output of the partition leaves from a register.

Fabric port
-----------

A word moves on a rising ``clk_core`` edge with ``fpN_valid`` and ``fpN_ready`` high. ``fpN_valid`` never falls
without a transfer once raised, and ``fpN_data`` and ``fpN_tag`` hold while it waits, except at a core reset:
``fpN_valid`` falls as soon as ``rst_core_n`` is asserted, so no word moves at the edges that follow the assertion,
and the word that waited is dropped. The words of one client leave
in slot order within each data group and in round order, with no word missing or repeated, from its release until
it is squelched. Words of different clients on one port may interleave in any order. The port carries up to one
word a cycle. Pick to port takes 3 cycles with an empty output buffer, and never more than 7 while ready is high.

Slice input
-----------

There is no ready. A valid word is taken every slice clock. Words are dropped while the slice is in reset, while its
crossing's reset handshake runs, out of frame or multiframe, and while the slice is disabled.

Registers
---------

Addresses are byte addresses in ``apb_paddr``; every register is 32 bits wide. Reserved bits read 0 and ignore
writes. An address that is not listed completes with ``apb_pslverr`` high and ``apb_prdata`` zero, and writes
nothing. Writes to read-only registers are ignored without an error. Every register resets to 0 on ``rst_core_n``, except
that the status registers of a slice read it down while its crossing's handshake runs: ``SLICE_STATUS`` reads
0x00000002 and ``ACCEPTED_MSI`` 0x1F000000 until the first status after the handshake arrives. An access
completes in its fourth access cycle (``apb_penable`` high), five ``clk_apb`` cycles with the setup cycle, when the
core is running.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4F444D
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - bit p (0-3) overrun on port p; bit 4+s loss of frame raised on slice s; bit 8+s MSI mismatch raised on
       slice s (a slot's mismatch bit rose); bit 12+p bad JC report on port p; bit 16+s slice s stopped being
       live; bit 20+s FIFO overflow raised on slice s. Each bit is set by the event (an edge of the condition),
       not by its level, and stays set until written with 1; a cause that arrives in the cycle of its
       clearing write stays set. The causes of slice s are edges of its status as ``SLICE_STATUS`` shows it, so
       the down status of its crossing handshake sets bit 4+s when loss of frame was clear.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - one enable per ``IRQ_STATUS`` bit. ``apb_irq`` is high while any enabled bit is set.
   * - 0x020 + 4s
     - ``SLICE_CTRL[s]``
     - RW
     - bit 0 enable
   * - 0x030 + 4s
     - ``SLICE_STATUS[s]``
     - RO
     - bit 0 in frame, bit 1 loss of frame, bit 2 in multiframe, bit 3 MSI mismatch (OR of ``MSI_MISMATCH[s]``),
       bit 4 live, bit 5 FIFO overflow (sticky, cleared by the slice reset only), bits 15:8 payload type,
       bits 31:16 BIP-8 errored frames (wrapping)
   * - 0x040 + 32s + 4w
     - ``EXPECTED_MSI[s][w]``
     - RW
     - w = 0 to 4; byte b (bits 8b+7:8b) is the expected MSI of slot 4w+b of slice s. Byte ``e`` stands for the
       16-bit value ``{1, 7'b0, e[7], e[6:0]}`` (available, port number bits 13:7 zero, occupied, client).
   * - 0x054 + 32s
     - ``MSI_SELECT[s]``
     - RW
     - bits 4:0 slot whose accepted MSI ``ACCEPTED_MSI[s]`` returns, 0 to 19 (20 to 31 return value and valid 0)
   * - 0x058 + 32s
     - ``ACCEPTED_MSI[s]``
     - RO
     - bits 15:0 accepted MSI ``{first byte, second byte}`` (0 while not valid), bit 16 accepted-valid,
       bits 28:24 the slot that the value belongs to (echo of ``MSI_SELECT[s]``)
   * - 0x05C + 32s
     - ``MSI_MISMATCH[s]``
     - RO
     - bit ts (19:0) the accepted MSI of slot ts is valid and differs from the expected one
   * - 0x100 + 4n
     - ``SLOT_MAP[n]``
     - RW
     - n = 20s + ts, 0 to 79; bits 6:0 client, bit 7 used
   * - 0x400 + 4c
     - ``CLIENT[c]``
     - RW
     - c = 0 to 127; bit 0 enable
   * - 0x600 + 4p
     - ``PORT_STATUS[p]``
     - RO
     - bit 0 slot list accepted (at most 26 slots; 0 until the first rebuild after reset), bit 1 rebuild in progress
       (set while the check runs and, for a port with a changed client, until its list is rewritten; the total
       length is free), bits 12:8 slots on the port (the used slots of its enabled clients, the slots that the
       limit of 26 counts), saturating at 31
   * - 0x610 + 4p
     - ``OVERRUN_COUNT[p]``
     - RO
     - overruns of engine p, 16 bits, wrapping
   * - 0x620 + 4p
     - ``JC_ERROR_COUNT[p]``
     - RO
     - bad JC reports for clients of port p, 16 bits, wrapping

A write to ``SLICE_CTRL[s]``, ``EXPECTED_MSI[s][w]`` or ``MSI_SELECT[s]`` sends the configuration of slice s
again. To read the accepted MSI of a slot, software writes ``MSI_SELECT[s]`` and reads ``ACCEPTED_MSI[s]`` until
bits 28:24 equal its select. The echo follows the write's configuration load within 20.1 ns (crossing notes,
configuration and status), so it is normally there at the first read. A write to
``SLOT_MAP`` or ``CLIENT`` starts a rebuild of the slot lists.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Context read and write of one client in one cycle
     - The read returns the value being written (forwarded). Consecutive operations on one client each see the
       previous one's result.
   * - JC report during the client's data group, or in the same cycle as its group operation
     - Both take effect: the group uses the current Cm and accumulator, the report changes only next Cm, which
       becomes Cm at the next round 0. The JC operation goes first when both are ready in one cycle.
   * - Two engines want one bank in one cycle
     - The engine earlier in the scheduler's order wins. The order is 0 to 3 after reset. Every 32 cycles an
       engine moves to its front when its least lag behind the slowest slice of its set over those cycles is more
       than 20 words (a round) above that of the first engine; engines that do so at once go first lowest first,
       and the others keep their order. The other engine takes its second candidate if that bank is free, else
       waits.
   * - Several slices report JC for one engine in one cycle
     - All are queued and applied in slice order.
   * - Slot map or client change during traffic
     - Unchanged clients go on with no word lost, delayed by at most the list wait (55 cycles). Changed clients are squelched and return like new clients, at the first
       round 0 after a good JC report received after the change. While its port is flagged (more than 26 slots)
       a client keeps its JC-valid state and takes its JC reports, so the unchanged clients of a fixed port return
       at the first round 0 after the fix.
   * - Read of a round that the writers are overwriting (overrun)
     - Declared when a slice of the engine's set has published a round 7 or more after its oldest read, or 6
       and has written slot 13 of the next round. Counted in ``OVERRUN_COUNT``, ``IRQ_STATUS`` bit p. The engine drops its queued requests, squelches its
       clients and restarts at the next multiframe. Words already granted still leave the port.
   * - Slice stops (clock or valid) without reset
     - After 64 core cycles without a completed round the slice stops being live: clients on it are squelched,
       other clients of the same engines go on. A squelched client's words that are not yet read are dropped,
       among them those of the round that the slice did not write, so the client's words stop without a gap.
   * - APB access during a core reset
     - Completes in its first access cycle with ``apb_pslverr`` high and ``apb_prdata`` zero, and writes nothing.
       An access pending in the bridge when the core reset starts completes the same way.
   * - APB access in the first cycle after the core reset ends
     - Completes with an error until the core-in-reset flag falls, at most 3 ``clk_apb`` cycles after
       ``rst_core_n`` rises; later accesses complete normally.
   * - APB access during a slice reset
     - Completes normally; ``SLICE_STATUS`` of that slice reads it down until its crossing's handshake ends and it
       is in frame again.
   * - APB access during an APB reset
     - No response. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` fall as soon as ``rst_apb_n`` is asserted,
       also when the bridge would have completed the access at the next edge. The access may or may not take
       effect in the core.
   * - Configuration write while the slice's crossing handshake runs
     - Held, and sent when the handshake completes.
   * - Slice input while the slice is in reset or its handshake runs
     - Dropped.
   * - ``MSI_SELECT[s]`` written while a status transfer is under way
     - The transfer under way, and any read of it, carries the old slot with its old echo. The new select reaches
       the slice with the next configuration transfer and shows in the first status sampled after that. Value,
       valid bit and echo are sampled together, so a read always returns the value of the slot in its echo.
   * - An acceptance in the slice clock cycle in which a new select arrives or the status is sampled
     - The status sampled at that edge holds the select and the accepted state from before the edge. The new
       select and the accepted value show in the next status transfer.
   * - ``EXPECTED_MSI`` write while a slot is mismatched
     - The slice compares with the new expected value as soon as the configuration arrives; the next status carries
       the new mismatch bits. Bit 8+s of ``IRQ_STATUS`` is set only when a mismatch bit rises.
   * - ``MSI_MISMATCH[s]``, ``ACCEPTED_MSI[s]`` and ``SLICE_STATUS[s]`` read one after the other
     - Each read returns the latest status; two reads may come from different status transfers.
   * - The slice's crossing resets while mismatch or overflow bits are set
     - The core side reads them 0 during the handshake. When a core reset alone ends, the slice still holds its
       MSI state and overflow bit, so the first status raises bits 8+s and 20+s of ``IRQ_STATUS`` again.
   * - A push in a cycle of the crossing's handshake
     - Dropped without setting the FIFO overflow bit.
