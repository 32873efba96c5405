LODM specification
==================

LODM is the low-order demultiplexer of one 400G line port. It takes an ODUC4 as four OPUC slices of 16-byte words,
recovers the 20 tributary slots of each slice, and delivers the ODUk and ODUflex clients carried in them on four
128-bit fabric ports, each word tagged with its 7-bit client number. It is built in ASAP7 as the slice partition
``lodm_slice``, placed four times (``u_slice0`` to ``u_slice3``), and the top ``lodm_top``, which holds the slot
buffer, the justification engines, the read scheduler, the crossbar and the registers.

Ports, registers and the outcome of every conflict seen at them are in the interface document. This document gives
the function behind them, the clocks and resets, and the derived budgets.

Frame format
------------

An OTUC frame is 4 rows of 3824 bytes, presented as 239 words a row, 956 words a frame. Byte k of a word
(``data[127-8k -: 8]``) is column 16w + k + 1 of its row, so word 0 of each row holds the overhead columns 1 to 16
and words 1 to 238 are payload. The 952 payload words of a frame go to the 20 tributary slots in turn.

Overhead bytes that LODM reads, all in word 0 of a row (ITU-T G.709, OTUCn frame structure and overhead clauses):

.. list-table::
   :header-rows: 1

   * - Row
     - Byte
     - Column
     - Field
   * - 1
     - 0 to 5
     - 1 to 6
     - FAS, ``F6 F6 F6 28 28 28``
   * - 1
     - 6
     - 7
     - MFAS, counts frames modulo 256
   * - 1
     - 8
     - 9
     - SM BIP-8
   * - 1, 2, 3
     - 15
     - 16
     - JC1, JC2, JC3 of the tributary slot whose TSOH this frame carries
   * - 4
     - 14
     - 15
     - PSI byte number MFAS
   * - 4
     - 15
     - 16
     - OMFI, bits 4:0, 0 to 19

Other overhead bytes are ignored. Bytes 14 and 15 of word 0 belong to the OPU area and count in BIP-8.

Slots, rounds and the slot order
--------------------------------

In the frame whose OMFI is f, payload word p (0 to 951 over the frame, row by row) is word w = 952 f + p of the
20-frame OPU multiframe. It belongs to slot ts = w mod 20 and round j = w div 20, so the multiframe holds rounds
j = 0 to 951 and round j is the GMP server word index of every slot. Round 0 of a multiframe starts with the first
payload word of the frame with OMFI 0.

The 80 slots of the port are the OPUC4 tributary slots TS A.B, A = s + 1 for slice s and B = ts + 1 (ITU-T G.709,
clause 20.1, OPUCn tributary slot definition). Slot number n = 20 s + ts orders them by TS number, slice first.
That order is used everywhere a client's slots are ordered: the words of a group leave in ascending n, and the
client's last slot is its highest n. For example a client on slot 7 of slice 0 (n = 7, TS 1.8) and slot 2 of
slice 1 (n = 22, TS 2.3) sends the slice 0 word first, and its JC comes from TS 2.3.

The TSOH of slot ts is carried in the frame with OMFI ts (G.709, table 20-1, OPUCn tributary slot OH allocation).
A client's justification control is carried only in the TSOH of its last slot (G.709, clause 20.2, ODTUCn
definition); the JC bytes of its other slots are not read.

Justification control
---------------------

JC1 to JC3 carry a 14-bit count field C1 to C14, C1 first, with the increment and decrement indicators:
``C = {JC1[7:0], JC2[7:2]}``, ``II = JC2[1]``, ``DI = JC2[0]``. JC3 is the CRC-8 of JC1 then JC2, most
significant bit first, generator x^8 + x^3 + x^2 + 1, register cleared before JC1. This is the 14-bit layout with
CRC-8 that the requirements give, in the style of ITU-T G.709 clause 19.4. The OPUCn layout of
G.709 clause 20.4 (Figure 20-7), which carries a 10-bit count with a CRC-6, is not used.

The count is decoded per tributary slot as in ITU-T G.709, Annex D (Generic mapping procedure), clause D.3
(Cm(t) encoding and decoding), in its public 2016 text. The source sends Cm(t) itself with
II = DI, as 0 0 when Cm does not change and as 1 1 when it changes by more than 2. For a step of +1 or +2 it
sends Cm(t-1) with a subset of the C bits inverted and II = 1, DI = 0, and for -1 or -2 another subset with
II = 0, DI = 1. The patterns of the clause's Table D.2 could not be read, so alternating bits are used, kept
as named constants in ``lodm_pkg``:

.. list-table::
   :header-rows: 1

   * - Step
     - Bits inverted
     - Constant
     - Value (C1 is bit 13)
   * - +1
     - C1, C3, ..., C13
     - ``JC_INCREMENT_MASK``
     - 14'h2AAA
   * - -1
     - C2, C4, ..., C14
     - ``JC_DECREMENT_MASK``
     - 14'h1555

The sink keeps, for each of the 20 slots of its slice, the expected Cm (the last one accepted) and a valid bit.
An accepted Cm is at most 952, so the expected Cm is held in 10 bits and compared as a 14-bit value with the top
4 bits zero. The state is cleared by the slice reset and while the slice is out of multiframe, because the slot
order is then unknown. Each report is decoded against the state of its own slot:

.. list-table::
   :header-rows: 1
   :widths: 10 10 40 20 20

   * - CRC
     - II, DI
     - Condition
     - Report
     - State
   * - bad
     - any
     -
     - bad
     - unchanged
   * - good
     - equal
     - C at most 952
     - good, Cm = C
     - Cm = C, valid
   * - good
     - 1, 0
     - valid, C xor ``JC_INCREMENT_MASK`` = expected, expected + 1 at most 952
     - good, Cm = expected + 1
     - Cm = expected + 1
   * - good
     - 0, 1
     - valid, C xor ``JC_DECREMENT_MASK`` = expected, expected at least 1
     - good, Cm = expected - 1
     - Cm = expected - 1
   * - good
     - any
     - every other case
     - bad
     - unchanged

The Cm of a bad report has no meaning. On a CRC error the standard goes on to look at JC1 and JC2 separately. LODM does not: the report is bad, it is
counted by the top, and the expected Cm stays. Example for tests: with the expected Cm 0x2F0 (752), the C field
752 xor 14'h2AAA with II = 1, DI = 0 gives Cm 753, and then 753 xor 14'h1555 with II = 0, DI = 1 gives Cm 752
again. The CRC-8 is taken over JC1 and JC2 as sent.

The report that leaves the slice carries the decoded Cm, never the raw field, and the top takes (slot, Cm, good)
as before.

Known weakness: a step of +2 or -2 signalled by inversion is not decoded. Such a report (CRC good, II and DI
unequal, C not the +-1 pattern of the expected Cm) is bad and counted, and the slot keeps its old Cm until the
next report with II = DI. The client runs on a wrong Cm, and so delivers wrong words, until then. The masks above
must also be checked against Table D.2 before LODM meets another maker's source.

Cm received in multiframe k is the Cm of multiframe k + 1. In a multiframe with Cm = c a client's group in round j
is data when ``acc + c >= 952``, where ``acc`` starts at 0 in round 0 and becomes ``acc + c`` or
``acc + c - 952``. Group j is therefore data exactly when ``floor((j+1) c / 952) > floor(j c / 952)``, and a
multiframe holds exactly c data groups. Cm = 952 makes every group data. A data group is one word from each of the
client's slots of that round, in slot order. A stuffed group sends nothing.

Slice partition
---------------

Slice clock side
~~~~~~~~~~~~~~~~

Input register
  ``in_data``, ``in_valid`` and ``in_sof`` are registered first. Only valid words are counted or used.

Frame tracker
  A word counter runs 0 to 955 over valid words. Out of frame, the counter restarts at 0 on every word with
  ``in_sof``. At counter 0 the FAS is checked. Out of frame, two consecutive frames with a good FAS bring the slice
  in frame. In frame, ``in_sof`` is ignored and five consecutive frames with a bad FAS take it out of frame. Loss of
  frame rises at the eighth consecutive frame period out of frame (counted by the free-running counter), counting
  the period whose FAS check took the slice out of frame, and clears likewise at the eighth period in frame. A
  slice reset leaves the slice out of frame with loss of frame set.

OMFI tracker
  While in frame, the OMFI of each frame is read in row 4 and compared with the tracker's own count, which
  advances by one, modulo 20, at every frame start. Out of multiframe, two consecutive frames whose OMFI equals the
  count bring the slice in multiframe, and an OMFI that differs becomes the count. Values 20 to 31 are never
  consistent. In multiframe, five consecutive inconsistent frames take it out; in between, the tracker keeps its
  own count. The reading that takes the slice out of multiframe becomes the count, and a value of 20 to 31 leaves
  the count as it is. Out of frame also means out of multiframe, but the count goes on. The count is 0 after reset
  and is kept like any other, so two readings in frame are enough when it agrees and three are needed when it does
  not. The OMFI of a frame is known only in its row 4, so each frame is tagged with the predicted OMFI (previous
  plus one). The slice writes words only from the first frame that starts in multiframe.

Slot and round tags
  In multiframe, every payload word is tagged with ts and j as above.

BIP-8
  The XOR of every byte of the OPU area (bytes 14 and 15 of word 0 and all bytes of words 1 to 238, rows 1 to 4)
  of frame n is compared with the SM BIP-8 byte of frame n + 2. A mismatch counts one errored frame. Frames that are
  not wholly in frame are not checked.

PSI and MSI
  The PSI byte of the frame with MFAS m is PSI[m]. PSI[0] is the payload type, taken in every frame with MFAS 0
  that is in frame, in or out of multiframe. PSI[2] to PSI[41] are the MSI of the OPUC slice, two bytes per
  tributary slot (ITU-T G.709, clause 20.4.1, OPUCn multiplex structure identifier): slot ts uses PSI[2 + 2ts] and
  PSI[3 + 2ts]. In the first byte bit 7 is TS availability and bits 6:0 are bits
  13:7 of the tributary port number. In the second byte bit 7 is TS occupation and bits 6:0 are bits 6:0 of the
  tributary port number, which LODM takes as the client number. The received value of a slot is the 16-bit
  ``{first byte, second byte}``. The first byte is held until the next frame, and the value is taken at the second
  byte, in frame and in multiframe, only when the frame before was in frame and carried a first byte.

  Acceptance follows the MSI acceptance of ITU-T G.798 (Characteristics of optical transport network hierarchy
  equipment functional blocks), the process behind its dMSIM defect: a value is accepted when it is received
  identically in 3 consecutive multiframes. Each slot holds a candidate (16 bits), a count (2 bits), the accepted
  value (16 bits) and an accepted-valid bit. At each received value of the slot, an equal candidate raises the
  count, saturating at 3, and any other value becomes the candidate with a count of 1. When the count reaches 3,
  the candidate becomes the accepted value and accepted-valid is set. All of it is cleared by the slice reset
  only. The MFAS itself is not checked, so a corrupted MFAS gives one wrong value for some slot, which the
  acceptance filters like any other errored byte.

  The expected value of slot ts is built from its 8-bit expected byte ``e``:
  ``{1 (available), 7'b0, e[7] (occupied), e[6:0]}``. The mismatch of slot ts is set while its accepted value is
  valid, differs from the expected value and the configuration is valid. A single errored byte therefore never
  raises a mismatch, and a changed map raises it at the third multiframe that carries it. The slice reports the
  20 mismatch bits and their OR. The mismatch is an alarm only.

  For the readout, the configuration carries a 5-bit slot select. The status carries the selected slot's accepted
  value, its accepted-valid bit and the select that it was read with (the echo). Select values 20 to 31 return a
  value and valid bit of 0. The value reads 0 while accepted-valid is 0.

JC decode
  The JC of slot ts = predicted OMFI is decoded in steps of one slice clock each. The expected state of the slot
  is selected and registered every cycle. One cycle after JC2 (row 2) it is compared with JC1 and JC2 and the
  decoded Cm is registered, at JC3 (row 3) the CRC is checked, and in the cycle after JC3 a good report in
  multiframe writes the slot's state. The report (ts, Cm, good) goes out with the next payload word after JC3.

Crossing to the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tagged payload word enters a two-clock FIFO of ``FIFO_DEPTH`` entries in flops, with its ts, its full round j,
and the JC report that rides with it. The FIFO, its pointer coding and its reset handshake follow the w11 memlib
two-clock FIFO (fifo_2c_dram) and are described in the crossing notes below. Its read-first RAM is not carried
over. Configuration and status cross as held data on a synchronized toggle and are reset through the FIFO's reset
handshake.

A push while the FIFO is full drops the word and sets the FIFO overflow bit. The bit is sticky in the slice clock,
is cleared only by the slice reset, and is carried with the status. A push during the reset handshake is dropped
without setting it. With the core clock running the FIFO never fills (minimum depth in the crossing notes), so
the bit shows a core clock that stopped or a core side that was held while the slice kept writing.

Core clock side
~~~~~~~~~~~~~~~

Bank writer
  It pops at most one entry a cycle and writes bank ``2s + j[0]`` of the slot buffer at address ``{j[2:1], ts}``
  through ``bw_we``, ``bw_addr`` and ``bw_data``. Round slots repeat every 8 rounds, which divides 952, so every slice
  maps round j to the same word and a slice that recovers realigns by itself. 80 of the 128 words of each bank are
  used.

Round publication
  ``rd_round`` becomes j in the cycle after the bank write of slot 19 of round j leaves the partition, so the macro
  has sampled every word of round j before any reader can see it.

Live state and stall timeout
  ``rd_live`` rises when the writer has written slots 0 to 19 of one round in order while the status reports the
  slice in frame and in multiframe. It falls at once when a written word is not the expected next one (slot, then
  round), when no slot 19 is written within 64 consecutive core cycles, when the crossing's reset handshake runs,
  when the status reports the slice out of frame or multiframe, or when ``cfg_enable`` falls. Words already in the
  FIFO when the slice is disabled are still written. A round normally completes every 25.8 core cycles
  at one word per slice clock and every 27.5 at line rate, so the timeout detects a slice that simply stops, with
  its clock or its valid, without reset or a status change.

JC reports and status
  Each JC report leaves on ``jc_*`` for one cycle, in the cycle its word is written. Status (in frame, loss of frame,
  in multiframe, MSI mismatch and the 20 per-slot mismatch bits, payload type, BIP-8 error count, FIFO overflow,
  and the MSI readout) is registered on ``sts_*``. While the crossing's reset handshake runs, ``sts_`` reports the
  slice down: not in frame, loss of frame, not in multiframe, every other bit 0, and a readout echo of 31, which is
  no slot.

Configuration
  ``cfg_msi``, ``cfg_msi_select`` and ``cfg_enable`` are taken into a held register when a transfer starts, and a
  transfer is started after ``cfg_load`` and again whenever the crossing's reset handshake completes, so a reset of
  either side alone never leaves the slice on stale or default settings. Until the first transfer after a handshake
  arrives, the slice clock side treats its configuration as invalid and writes nothing.

Top
---

Slot buffer
  Eight banks of 128 words by 128 bits, each two ``rf_128x64`` side by side (bits 63:0 and 127:64). Bank 2s holds
  even rounds of slice s, bank 2s + 1 odd rounds. The write port belongs to slice s and the read port to the
  scheduler, both on ``clk_core``. A bank is never read and written at one address in one cycle by design of the
  round gating; no result of such a collision is relied on.

Slot lists
  The slot map (80 entries, client and used bit) and the client enables are programmed over APB. A list builder
  turns them into one slot list per engine: the used slots of each enabled client of that engine, clients in
  ascending number, each client's slots in ascending n. It also marks each client's last slot, counts the slots of
  each port (the used slots of the port's enabled clients), and gives each engine the set of slices that its enabled
  clients use. A port is accepted with up to 26 of these slots. A port whose clients have more is flagged in its
  status and carries nothing until it is fixed. While its port is flagged a client keeps its JC-valid state and
  takes its JC reports, so the unchanged clients of a fixed port return at the first round 0 after the fix. Any
  write to the slot map or a client enable starts a rebuild. Every client is first checked against the lists in
  place, in 129 core cycles. Then the engines with a changed client are rewritten one at a time, lowest port first,
  each while it waits at a round boundary with its pipeline empty, for at most 55 core cycles, and at most 29 when
  no client loses all its slots. A write during a pass starts the check again at its end. Other engines are not
  held. Clients whose slots or enable changed
  are squelched and lose their JC-valid state, so they restart like new clients; the others go on with no word
  lost, delayed only by that wait.

Justification engines
  Engine p serves clients 32p to 32p + 31 and fabric port p. Its ``rf_32x46`` holds each client's context: Cm,
  next Cm and the GMP accumulator. Per round j the engine performs one context operation for each released client
  in list order: read the context, take ``acc = 0`` and ``Cm = next Cm`` when j = 0, add, compare with 952, and write
  the result back. A data group then issues one read request per slot of the client, in slot order. A stuffed group
  issues none. Operations are decoupled from the requests by a small queue, so a stuffed group costs one cycle.

  The requests are issued by an expander with two lanes, one request a cycle. Each lane takes the next data group
  from the queue and issues its requests in slot order, and while both lanes hold a group the two alternate, so
  the request queue holds two clients and the scheduler finds a second candidate when the bank of the first is
  taken. A lane takes a group of the next round only when the other lane holds none of the current round, so
  requests enter the queue in round order and its first entry is the oldest read of the engine.

  The context read, the forwarding select, the add, the wrap compare and the write-back form a loop that takes one
  operation every cycle, also for one client in consecutive rounds. A read of the entry that is being written, or
  was written in the previous cycle, is served by forwarding from the result and write registers, never by the
  macro. A JC report is an operation of its own, a read-modify-write that changes only next Cm, forwarded like any
  other update, so it never races a write-back. It takes priority over group operations.

  A JC report is routed by its slot n = 20s + ts to the client whose list holds slot n. It is used only when n is that client's
  last slot and the client is enabled. A good report writes next Cm and sets the client's JC-valid bit. A bad one
  leaves next Cm unchanged and counts on the port's JC error counter. Because a report arrives in row 3 of the frame
  with OMFI ts, it reaches the engine at least 17 rounds after the engine's round 0 and at least 23 rounds before
  its next round 0, so next Cm always becomes Cm at the right multiframe.

Release and squelch
  A client is released at its operation in round 0 when it is enabled, its JC-valid bit is set and every slice it
  uses is live. A released client stays released until one of its slices stops being live, it is disabled or
  changed, or its engine overruns. JC-valid is cleared by the core reset, by a slice of the client not being live,
  and by a change of the client. A newly enabled or recovered client is therefore released at the first multiframe
  start after a good JC report, with next Cm from that report. A squelched client performs no operations and issues no
  requests, and the scheduler drops, with their credits, the words that it had requested before and that are not
  yet read, so its words stop at once and never resume after a gap. A slice that stops being live may leave words
  of the round it was writing unwritten; its clients are squelched within three cycles, before the scheduler can
  take such a word. Release is decided at the client's list position in round 0.

Request queues and credits
  Each engine writes its read requests (bank, address, client, round) into a queue. Each port has a credit counter
  that starts at the output buffer depth. A credit is taken when a request enters the queue and returned when a word
  leaves the port, and the engine requests only while the registered count allows it. The output buffer therefore
  never overflows, and no word is dropped when ``fpN_ready`` falls.

Scheduler
  For each engine the scheduler sees the oldest request of each of the first K distinct clients in its queue
  (K = 2), so a client's own words are never reordered. A request is a candidate once its word is written (see
  Round gating and overrun). The scheduler grants up to four reads a cycle, at most one per engine, on distinct
  banks. The engines pick in an order that is kept in a register, 0 to 3 after reset. In that order each engine
  takes its oldest candidate if the bank is free, else its other candidate if that bank is free, else nothing.
  The candidates and their written state are registered a cycle ahead and the order comes from a register, so
  the one-cycle loop holds only the bank arbitration and the replacement of granted candidates.

  The lag of an engine is how far its oldest read is behind the slice of its gating set that is furthest behind,
  in words: the rounds that slice has published after the oldest read, times 20, plus the words of its next round
  that it has written. Every 32 cycles (``FLOOR_CYCLES``) the scheduler takes each engine's least lag over those
  cycles, its floor; an engine that is not running or has no gating slice has a floor of 0. An engine whose floor
  is more than 20 words (``FRONT_MARGIN_WORDS``) above the first engine's moves to the front of the order, and the
  others keep their order among themselves; engines that move at the same time go to the front lowest first. The
  lags, the floors and the order are registers, and a move takes effect two cycles after the floors are taken.

  The lag falls by 20 words whenever the engine finishes its oldest round, once a round, so the floor leaves out
  the rise of the lag within a round and tells how many rounds after they were written the engine reads its
  rounds. A kept order is used because it is stable. A port of 25 slots at one word per slice clock needs 25
  reads in 25.8 cycles, so its reads of one round fill the round and it can lose less than one grant a round. The
  first engine of the order never loses and every later engine settles at an offset where its reads meet those of
  the earlier ones rarely. With three such ports the later engines settle with floors about 5 and 15 words above
  the first one's, within the margin, so the order does not move while the ports are ready.

  An engine that fell behind after a ready-low stall, or that another engine pushed back, trails the first engine
  by more than the margin and moves to the front, where it catches up. An engine that it pushes back in turn moves
  ahead of it once that one trails it by the margin, so no engine stays more than the margin behind the first one
  for longer than a few floor periods, and once every engine has caught up the order settles again. This covers an
  engine that sits a round behind its place in the order, whose lag falls below any fixed threshold once a round
  but whose floor stays a round above its settled one. The lag is taken
  to the slice furthest behind because a slice skew moves the words of every engine alike. Ranking every engine
  behind its slices by round instead lets the last reads of one engine's round take the bank of the first reads of
  the next engine's round in a closed cycle of engines: each loses a grant every round, and all of them drift to
  the overrun lead.

Read pipeline
  Edge 1 registers the grants and the per-bank read commands. Edge 2 is the macro's sampling edge. Edge 3 registers
  the crossbar output of each port. Edge 4 writes the output buffer, whose head drives ``fpN_*``. Pick to port is
  3 cycles with an empty buffer, against the limit of 7.

Output buffers
  One per port, ``OB_DEPTH`` entries of data and tag, head registered onto ``fpN_data``, ``fpN_tag`` and
  ``fpN_valid``. ``fpN_valid`` is the head's valid register gated with the synchronized core reset (see Resets). A
  credit comes back 7 cycles after it is taken (queue entry, pick, macro, crossbar register, output buffer, port,
  credit register), so one word a cycle needs 7 entries. The deeper buffer also lets the K = 2 lookahead see past
  blocked heads. ``OB_DEPTH`` is 12, one entry above the 11 that an earlier sweep of the model found necessary with
  every engine ranked by round and engines 1 and 3 a round later; the depth was not swept again for the present
  scheduler.

Round gating and overrun
  Round arithmetic is modulo 952: a is at or after b when ``(a - b) mod 952 < 476``. An engine's gating set is the
  slices that its enabled clients use and that are live. Every engine starts round j once every slice of the set
  has published a round at or after j - 1, so the slices are writing round j or have written it. The scheduler
  keeps the round that each slice is writing and the words of it written so far, from the slice's published round
  and bank write port, and takes a request of that round only once its word is written. The published round
  follows the write of a round's last word by a cycle, and the scheduler's view is registered, so a read waits a
  cycle or two longer than it must, never less. Reading a round as it is written takes nearly a round from the
  lag before a ready-low stall, which the stall and skew figures below need. No engine waits longer, because the
  wait would be taken from its margin before the overrun lead, and its port would tolerate a shorter stall.

  While a slice is not live the scheduler moves its round on with its writes in order, so that the words that it
  still writes are read. A write out of order (a slot skipped, as a FIFO overflow makes it, or a new start) ends
  that: the round and words written before it are kept until the slice turns live again, and a word that the
  slice did not write by then is taken, as is one of a slice that is not live and has written nothing for 16
  cycles, and dropped with its credit, since its client is squelched by then (see Release and squelch). Slices that are in
  reset, out of frame, out of multiframe, stalled or disabled are not live and leave the set at once. A slice that
  becomes live joins it three cycles after ``rd_live`` rises.

  The oldest read of an engine is the round of its oldest operation result or request that has not yet reached its
  macro, or the engine's current round when there is none. The macro word of round r is overwritten by round r + 8.
  An overrun is declared when a slice of the gating set has published a round 7 or more after the oldest read, or 6
  and has written slot 13 (``LATE_SLOT``) of the next round, r + 7. The engine keeps a late flag of each slice from
  the slice's bank write port, which the published round follows by one cycle. Let edge e load slot 13 of round
  r + 7 into the writer's output register. The writer takes one word a cycle at most, so slot 0 of round r + 8 is
  written into the macro at edge e + 8 at the earliest. The engine's late flag rises at e + 1, is compared with the
  oldest read at e + 3 and declares the overrun at e + 4. The last read granted before the flush reaches its macro
  at e + 6, so no outstanding word is overwritten before the overrun is declared. The published round alone would
  declare it at 6, 14 words earlier, and the late flag gives a port that much more of a ready-low stall or a slice
  skew.

  The engine also waits in this way after the core reset and whenever its gating set is empty, without counting an
  overrun. On an overrun the engine counts it, raises its interrupt cause, drops its queued operations and
  requests (returning their credits), squelches all its clients and resynchronizes: it waits until a slice of its gating set publishes round
  951, then restarts at round 0. Reads already granted still reach the port.

APB bridge and registers
  The bridge runs on ``clk_apb`` and passes each access to the register file on ``clk_core`` by a four-phase
  request and acknowledge handshake. A flag that the core reset sets asynchronously, released through a synchronizer
  on ``clk_apb``, makes the bridge complete every access at once with ``apb_pslverr`` high and ``apb_prdata`` zero
  while the core is in reset, and drop a pending request.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Domain
   * - ``clk_sl0`` .. ``clk_sl3`` (``clk_sl`` in the partition)
     - 875 MHz
     - 1142.9 ps
     - input register to FIFO write side of one slice
   * - ``clk_core``
     - 1.125 GHz
     - 888.9 ps
     - FIFO read side, bank writer, slot buffer, engines, scheduler, crossbar, output buffers, register file
   * - ``clk_apb``
     - 100 MHz
     - 10 ns
     - APB bridge

All clocks are asynchronous to each other. Setup uncertainty is 3% of the period and hold uncertainty 8 ps. In the
``shift`` mode every clock runs at 200 MHz with ``scan_en`` high, and the clock gates are held open through their
test enable. In ``func`` ``scan_en`` is low.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a synchronizer of two flops
in its domain. Every other register uses a synchronous reset. The raw core and slice resets go into each partition,
which synchronizes them itself.

A synchronous reset clears a register only at the first clock edge after the reset is asserted, so a handshake
output driven by a register alone would still be high at that edge. The handshake outputs are therefore the AND
of their register and the synchronized reset of their domain, which falls as soon as the reset is asserted:

* ``fpN_valid``, with the synchronized core reset. The credit return counts the gated ``fpN_valid``, so a word
  offered at that edge is neither taken nor counted.
* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, with the synchronized APB reset.

The slice inputs have no handshake output.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, it clears
     - Other domains see
   * - ``rst_slN_n``
     - slice N's trackers, counters, JC state, MSI acceptance, FIFO write side and its overflow bit
     - the FIFO handshake empties both sides; slice N's status reads down and ``rd_live`` falls; clients on slice N
       are squelched and lose JC-valid; configuration is sent again when the handshake ends
   * - ``rst_core_n``
     - registers, engines, queues, output buffers, every slice's core side
     - every slice's FIFO handshake runs and stops its writes; APB accesses end at once with an error;
       configuration returns to its reset values, so every slice and client is disabled
   * - ``rst_apb_n``
     - the APB bridge
     - an access in progress gets no response; whether it takes effect in the core is not defined

No port accepts a transfer while the logic behind it is in reset: slice input words are dropped during a slice
reset and its handshake, ``fpN_valid`` is low from the assertion of the core reset on, and APB accesses get an
error response during a core reset and no response from the assertion of the APB reset on.

Each reset's minimum length is four cycles of its own clock (``rst_slN_n`` 4.6 ns, ``rst_core_n`` 3.6 ns,
``rst_apb_n`` 40 ns). Assertion is asynchronous and the synchronized reset lasts two more cycles after release;
the FIFO handshake and the core-in-reset flag run to completion by themselves once started, so no longer pulse is
needed for them.

Crossing notes
--------------

.. include:: crossing.rst
   :start-line: 3

Floorplan and clock trees
-------------------------

The die is about 1 wide by 1.1 high. The four partitions stand in a column on the west edge, slice 0 north, with
channels of 12 um at most between them, so each slice's inputs enter on the west side of its partition and its
bank writes leave on the east side. The even-round banks stand in a column just east of the partitions, each bank
beside its slice and mirrored so that its pins face east. The keep-out of the process and thermal monitor (25 x
25 um, centred at 80% of the width and 45% of the height) is placed first: no cells, and no routing below M6. The
odd-round banks stand in a column east of it with their pins facing west, and the read logic (scheduler,
crossbar, engines with their context memories, output buffers, register file) fills the strip between the two
bank columns, which the pins of both face. Fabric ports leave on the east edge, APB, ``clk_core``, ``clk_apb``
and the core and APB resets enter on the north edge, scan on the south edge. Partitions route on M1 to M6 with
their supply pins on M6; the top routes signals on M1 to M7 and carries its power mesh on M8 and M9, fed at M9
bumps 50 um apart for each rail. Macros, pins and blockages are placed by query from the synthesized design, and
the floorplan script refuses any overlap of the keep-out, macros, halos, partitions and channels, or a channel over
12 um. The rows between the odd-round banks and the east edge of the core, the farthest from the supply bumps,
are kept free of logic in global placement, which holds the static drop there within its share.

``clk_core`` enters on the north edge and reaches the top's registers, the register files and each partition's
``clk_core`` pin on its east edge; the top's tree is balanced against the insertion that each partition's view
reports, so that the flat domain stays within 100 ps of skew. The register files' clock pins are taken off the
tree during its synthesis and hung back on it at their intended latency, each group through a buffer sized to
keep its clock slew within 50 ps at SS. Each ``clk_slN`` goes straight from its
west port to its partition. Scheduled offsets are allowed within 120 ps either way, never on port registers or
synchronizers, and each is achieved within 20 ps of its intent; pick registers may only be made late, and macro
read clocks early only where the read convergence needs it. The register files' write clocks are scheduled
60 ps early, because every register-file input needs 50 ps of hold while the writes have more than 300 ps of
setup slack; no register and no read clock is offset (hold and clock record of the top).

The scan chains are stitched by location after the first global placement and ordered again once the tree
stands, so that each chain visits every leaf net of its clock once and keeps its two ends. Hops inside a
leaf then meet hold without repair cells.

Derived budgets
---------------

Throughput
~~~~~~~~~~

A slice at one word per slice clock carries 875 MHz x 238/239 = 871.3 Mword/s of payload, 43.57 Mword/s a slot,
so a round lasts 22.95 ns, 25.8 core cycles. At line rate (valid duty 0.9398) a round lasts 24.42 ns, 27.5 core
cycles. All 80 slots at one word per slice clock deliver 446.1 Gb/s of client payload at Cm = 952, against the
required 421; the four ports can carry 576 Gb/s. An engine issues one request a cycle, so a port sustains
25 slots at one word per slice clock (0.968 words a cycle) and 26 at line rate (0.946); 26 at one word per slice
clock needs 1.008 and overruns within about one multiframe, which ``OVERRUN_COUNT`` shows. The register file
accepts up to 26 slots per port.

A port of 25 slots has 0.8 cycles of slack a round, less than one lost grant, so the figure rests on the scheduler
(see Scheduler above). In the model's sweep (scheduler sweep record, run Y2) every one of 81 maps ran 3.5
multiframes with Cm = 952 and no overrun, among them 24 random maps with three ports of 25 slots and a map whose
25-slot port is a single client. The worst lead was 3 and the worst lag behind the slowest slice 2.

Slice skew and fabric ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot buffer holds 8 rounds, and an overrun is declared at a published lead of 6 once the slice has written 14
words of its next round (see Round gating and overrun), a lead of 6.7 rounds or 134 words. An engine reads a
round as its slices write it, so before a stall it is between about 5 and 30 words behind its slowest slice, and
an engine whose floor is more than 20 words above the first engine's moves to the front of the order (see
Scheduler). A
ready-low stall of 100 core cycles costs about 78 words and a slice skew of 3 rounds 60, and the two draw on the
same margin. The figures below come from the model's sweep (scheduler sweep record, run Z2), 3.5 multiframes a
run, 4.4 for the stalls a multiframe apart, every client at Cm 952, and from runs of the RTL:

* Slice skew: 3 rounds between slices are tolerated (69 ns at one word per slice clock, 73 ns at line rate). One
  slice 4 rounds ahead passed all 14 runs, with a lead of 5.
* Fabric ready duty: a port of 25 slots at one word per slice clock tolerates 0.97 and a port of 26 at line rate
  0.95, both just above their demand.
* A single ready-low stall of 100 core cycles on one port is tolerated with no skew, whatever the other ports
  carry, and 40 cycles with one slice 3 rounds ahead, whatever the other ports carry. A stall of one port overran
  no other port, and stalls that come once the ports have been ready for a multiframe are each tolerated alike.
  With the other ports idle 120 cycles also passed, and 60 cycles with a slice 3 rounds ahead. The loaded stalls
  were 80 and 100 cycles on each of the 27 ports of 25 slots of 8 three-port maps and the map whose port 1 is a
  single client, 100 cycles at a random phase of a round on each 25-slot port of 16 further three-port maps and,
  twice, of two named ones (60 runs), 40 cycles on each port in turn, at four phases of a round, with one slice 3
  rounds ahead on 12 maps of 20 slots a port, and on 24 further three-port maps and the named maps trade and
  skew25, a stall on each 25-slot port in turn, 27,000 cycles (a multiframe and a quarter) apart: 100 cycles
  with aligned slices and 40 cycles with one slice 3 rounds ahead (52 runs). The worst lead with aligned slices
  was 106 words against 134 for an overrun. With a slice 3 rounds ahead one run overran (map S10), and in an RTL
  probe of 48 random maps of three 25-slot ports with two turns of such stalls 25 us apart 6 overran, none with
  aligned slices (engine order record, run Z1), so the 40-cycle figure with a slice 3 rounds ahead is not met
  on every map of three full ports (README, Status).
* Two ports stalled together ten times for 60 and 90 cycles (ports 0 and 3 of the grade testbench's ready map)
  passed, with a lead of 3.
* At the grade's core clock of 833.3 ps (run Z2) every one of these model runs passed, with the stalls kept as
  times (107 and 43 cycles) and a worst lead of 122 words. A port of 26 slots at one word per slice clock did not
  overrun there, since a round lasts 27.5 core cycles.

Output buffer and request queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``OB_DEPTH`` is 12 (see Output buffers above): 7 entries cover the credit round trip, and the rest lets the
two-candidate lookahead pass blocked heads. The request queue has the same depth, since it never holds more
requests than the port has credits.

Two-clock FIFO
~~~~~~~~~~~~~~

The writer sees at most 5 entries in use at one word per slice clock (crossing notes, minimum depth), so 6 is the
exact minimum and 5 drops words. The usable range is the even depths 8 to 16. ``FIFO_DEPTH`` is 8, the smallest
usable depth. Depth 16 had been chosen only to bring the partition near the size that the plan first estimated,
which is now replaced by the design's own count. The JC state, the MSI acceptance and the wider configuration and
status crossings add 1,022 registers to the partition (3,243 against 2,221 at depth 8), and its die must stay
within 3,351 um2 (74.466 x 45.0 um) at 58% starting utilization. Synthesis of the partition (``make synth-slice``)
with them gave 2,129 um2 at depth 16, which does not fit, and 1,558 um2 at depth 8, which does. Depth 8 saves 8
entries of 160 bits.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets follow from the top's. Every core clock output leaves from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
   * - ``in_*``
     - input 480 ps after ``clk_sl``
     - the top's 460 ps, plus 15 ps for the top's BUFx2 port buffer into the partition pin at SS with the 5% derate,
       plus 5 ps for the wire from the west edge
   * - ``bw_*``, ``rd_*``, ``jc_*``, ``sts_*``
     - output 600 ps before ``clk_core``
     - leaves 262 ps inside the partition (888.9 - 26.7 - 600) for clock to output, wire to the east edge and the
       pin; the top gets 600 ps for its wire to the banks and engines
   * - ``cfg_*``
     - input 500 ps after ``clk_core``
     - a top register's clock to output (about 52 ps) and up to about 200 um of buffered wire, with margin
   * - ``scan_*``
     - 400 ps in and out in ``func``, 2 ns in ``shift``
     - the tester drives 2 ns after the 200 MHz edge and strobes 2 ns before the next one

Area and outline
~~~~~~~~~~~~~~~~

Utilization is counted per level. A partition's is its cells over its own core; the top's is its own standard
cells and SRAM macros over the die core less the partition footprints and their channels, so the partitions count
only at their own level. Cells are counted with every flop as the scan flop (SDFHx1, 0.3645 um2) that it becomes.

- Partition: 6,817 cells and 1,558 um2 at ``FIFO_DEPTH`` 8 with the JC state and the MSI acceptance, against
  6,627 cells and 1,607 um2 at depth 16 without them (first synthesis record). The synthesized area must stay
  within 1,789 um2, 58% of a core of 72.306 x 42.66 um. The height is set by the top's west column (four
  partitions with three 12 um channels), and the width follows.
- Top: about 49,300 cells of its own and 4,903 um2 of macros (16 x 8.36 x 33.6 and 4 x 6.08 x 16.8 um). At 52%
  the top's own share of the core is (cells + macros) / 0.52, and the core is that plus the partition column,
  at a width to height ratio of 1 to 1.1.

The flow computes both outlines from the synthesized areas; the run records give the figures of each run.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit per rail is split between the levels because their drops add: 1.0% inside a partition, measured from
its M6 supply pins, and 2.0% at the top, from the M9 bumps (a 50 um pitch for each rail) to every cell, macro and
partition pin. At the top each partition counts with the power of its own sign-off run at the workload's activity,
and the bank and context macros count 2.0 and 0.6 mW.

The top's grid is sized from the current of each load at the SS supply of 0.63 V, at which the drop is judged, so
the top's share of 2.0% is 12.6 mV. Each register file has a stack of its own from its M4 supply rails to the
mesh, because a bank draws its current from 8.4 x 33.6 um. The via counts are those of one rail over one instance
in the floorplan.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current
     - Path to the mesh, one rail
   * - bank (``fakeregfile_128x64``), 16
     - 2.0 mW
     - 3.17 mA
     - 44 M4 rails; M5 0.216 um every 2.16 um (176 vias); M6 0.288 um every 2.7 um (52 arrays); M7 0.544 um
       every 2.7 um (39 arrays, 1,092 cuts); M8 (18 arrays, 3,276 cuts)
   * - context memory (``fakeregfile_32x46``), 4
     - 0.6 mW
     - 0.95 mA
     - the same straps: 33 vias to M4, 18 arrays to M5, 12 arrays (336 cuts) to M6, 6 arrays (1,092 cuts) to M8
   * - partition, 4
     - 2.124 mW
     - 3.37 mA
     - 8 M6 supply pins; M7 0.544 um every 5.4 um (98 arrays, 2,744 cuts); M8 (84 arrays, 15,288 cuts)
   * - the top's own cells
     - 14.5 mW
     - 23 mA
     - M1 and M2 rails; M5 0.12 um and M6 0.288 um every 5.4 um; M7 0.544 um every 10.8 um
   * - all
     - 57.4 mW
     - 91 mA
     - M8 and M9: 2.0 um straps every 6.0 um, the rails alternating 1.0 um apart

The top's cells draw their power at the workload (top sign-off power run). M8 and M9 carry power alone, so they are
filled as far as the rules allow: 2.0 um is their widest strap and 1.0 um the spacing of long wide wires, which
gives each rail a third of each layer, 1.2 ohm a square in each direction. The heaviest load on the mesh is the east
bank column, 2 x 3.17 mA every 52 um of height, up to 31 um east of the last VDD bump column, which costs about
6.3 mA x 1.2 ohm x 31 / (2 x 52) = 2.3 mV (0.36%). The via stacks keep the drop inside each macro's stack under
1 mV: the largest share, 3.17 mA through 52 arrays of about four 11.8 ohm cuts between M5 and M6, is 0.2 mV. V6 and
V7 use a cut pitch of 0.078 um and V8 one of 0.114 um, for the cut spacing rules. The sign-off power adds each
register file's typical Liberty power (6.2 mW) to these figures, four times the current, and the measured drops
at both loads are in the top IR record.

RTL freeze
----------

The RTL is frozen from the landing that carries this section. The outlines follow the synthesized areas; they
were frozen with the RTL and derived again once, when the partition took the JC decode, the MSI acceptance and
``FIFO_DEPTH`` 8 (review rows F1 to F3):

.. list-table::
   :header-rows: 1

   * - Level
     - Die width x height
     - Core
   * - ``lodm_slice``
     - 72.252 x 40.500 um (first freeze 74.466 x 40.500 um)
     - 70.092 x 38.340 um, 58% at the start, 63.6% routed (B14)
   * - ``lodm_top``
     - 197.586 x 217.620 um (first freeze 198.450 x 218.160 um)
     - the top's own 27,808 um2 (core less the partition column), 51.8% at the start, 59.7% routed (F10)

From here on an RTL change needs a reason from a report, a review or a failing test, named in its commit. Every
bench run together covers 99.0% of the lines and 98.5% of the branches at the top (99.4% and 99.3% of the
partition's), and coverage runs in CI.

Speed grade 1.2 GHz
-------------------

The grade ``g1200`` is the same design for a chip bin whose clock network runs at 1.2 GHz. ``clk_core`` has a
period of 833.3 ps and a setup uncertainty of 25.0 ps (3%), and the crossing and reset bounds follow it at one core
period (833.3 ps). The slice clocks, ``clk_apb``, the shift mode, the 5% derate, the port budgets of the top, the
outlines and every target are the base grade's. The register files' power scales with the core clock to 2.14 and
0.64 mW. The grade builds with ``make ... GRADE=g1200`` in ``build/g1200`` and is judged by the sign-off
configurations ``lodm_slice_g1200`` and ``lodm_top_g1200``.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The top's port budgets are times outside the block (fabric output 400 ps, ready input 445 ps, slice input
460 ps, APB 5 ns), so they do not scale with the period. Inside the block each of them leaves 55.6 ps less than at
1.125 GHz, and the fabric ports and ready inputs keep 408.3 and 363.3 ps for clock to output and the path to the
first register.

The partition's budgets are derived as in Partition port budgets, with the top's shares kept, because the top's
wires to the banks and engines and its configuration registers do not get shorter with the period. The partition
takes the whole cut.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Inside the partition at 833.3 ps
   * - ``in_*``
     - input 480 ps after ``clk_sl``
     - unchanged, since ``clk_sl`` keeps its period
   * - ``bw_*``, ``rd_*``, ``jc_*``, ``sts_*``
     - output 600 ps before ``clk_core``
     - 208.3 ps (833.3 - 25.0 - 600) for clock to output, wire and pin, against 262.2 ps in the base grade
   * - ``cfg_*``
     - input 500 ps after ``clk_core``
     - 308.3 ps to the first register, against 362.2 ps
   * - ``scan_*``
     - 400 ps in and out in ``func``, 2 ns in ``shift``
     - unchanged

The slice clocks set the client payload (446.1 Gb/s, Throughput), so it does not change with the core clock. The
four ports can carry 614.4 Gb/s. An engine issues one request a core cycle, so a port of 26 slots at one word per
slice clock needs 1132.8 Mword/s of 1200, 0.944 words a cycle, and the grade sustains 26 slots at one word per
slice clock (25 at the base grade).

The grade's throughput and its power activity come from a bench top of its own (``tb/lodm_tb_grade.sv``). It
drives the released bench's sources, port monitors, scoreboard and APB requester with ``clk_core`` at the period
that sign-off gives it (833.3 ps) and the released slice and APB clocks, runs the released workload with every
delivered word checked, and fails below 421 Gb/s. Ten more runs at the grade's clocks check the slices, the
engines, the scheduler and the registers, so that the grade bench alone reaches the mutant bars at both levels.
Five of them (alarms, MSI, one-slot clients with JC steps, FIFO overflow, ready patterns) also judge the
partition. The other five take the corners of the scheduler testbench to the grade's clock: 25 one-slot clients
on port 1 and on port 3 with repeated stalls, a request queue filled to its last entry, a port of 26 slots driven
into overrun, and two engines behind together. Stall lengths that the specification gives in core cycles of the base grade
are kept as times there, so 100 cycles become 107. The released testbench, at the base grade's clocks, stands
beside it as a second bench of the same RTL in normal runs.

Scheduled offsets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released layout timed at 833.3 ps (grade baseline record, A1) misses on sign-off's reading in the pick
(-11.6 ps), the context read data into the engines' result registers (-7.8 ps), the slot list and engine 2's issue
select (-6.8 and -5.3 ps) and the fabric ports (-4.4 ps). No loop of one to four register groups sums below zero
there, so every miss but the ports could be moved along its loop by an offset. The first plan set the rank
registers 25 ps and the result registers 12 ps late. Its review (design review, SG1 to SG9) worked it through the
grade's first build (N1), in which the flow's repair at the grade's constraints had already shortened those paths:
setup +36.6 ps at SS on sign-off's reading, the pick +37.4 ps and the context read +45.2 ps on the flow's, and no
negative loop. The register offsets would then only spend hold at FF, by more than the 0.573 scaling of the mean
arrivals where their buffers hang from nets high in the tree, would cross scan hops, and a 12 ps intent lies
inside the error with which an offset is achieved. So the grade keeps the base grade's offsets alone:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Clock pins
     - Offset
     - Reason
   * - register files' write clocks (``u_bank*_*``, ``u_engine*.u_context``)
     - -60 ps
     - hold at every register-file input (50 ps at every corner); the writes keep more than 280 ps of setup
   * - register files' read clocks
     - 0
     - the bank read data into the crossbar has more than 100 ps; the context read clock has the context
       memory's read enable on one side and the result registers on the other, both met in N1
   * - every register of the top
     - 0
     - every class met at the grade's constraints without an offset (N1)

Port registers and synchronizers stay at the mean, as every register does. The offset list of the grade is
``flow/grades/g1200_offsets.txt``, and the grade's offset table reports each register-file clock pin with its
intent and achieved latency at SS and FF. The review also found a read clock 33.4 ps off its intent after
routing in N1 (SG6), so the grade attaches again, on the global routes, only the groups off by more than 15 ps, in
up to four rounds. An attach buffer loads the tree net that it hangs on and delays every register below that
net's driver, while the grade's port registers must stay within 41.7 ps (5% of its period) of the mean. On the
global routes the grade therefore sizes up each tree buffer that drives attach buffers while its registers sit
more than 20 ps behind the mean.

Compact derivative
------------------

The chip carries twelve of these ports, so every square micron of the block counts twelve times. The compact
derivative is the same design on smaller outlines: the same RTL, testbench, constraints, clocks, modes, ports,
port budgets and every target of this specification at the base grade, with floorplans of its own for both
levels. Its levels are ``lodm_slice_compact`` and ``lodm_top_compact``, with die-area goals of at most 2,560 um2
and 38,000 um2. It builds with ``make ... VARIANT=compact`` in ``build/compact`` from the settings in
``flow/variants/compact.mk``; the base grade, the grade g1200 and ECO 1 are untouched by it.

Outlines
~~~~~~~~

Both outlines are derived from set areas, every flop counted as a scan flop: the partition's released
synthesized area of 1,558.179 um2, and 9,960.0 um2 for the top's own cells, with 4,902.9 um2 of register files
(16 x 8.36 x 33.6 and 4 x 6.08 x 16.8 um). With the scheduler that reads rounds as they are written the top's
cells synthesize to 10,139.0 um2, and 10,184.9 um2 in the low-power derivative, which shares the outline (9,494.6
um2 at release 1.3). On 9,960.0 um2 they start at 62.9% and 63.5% of the area left to logic, under the floorplan
check's 64%; on the released area they would start above it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Partition
     - Top
   * - starting utilization
     - 68% of its core
     - 60% of its own area (core less partitions and the channels between them)
   * - core
     - 142 rows (38.340 um) x 59.778 um, 2,291.9 um2
     - own area (9,960.0 + 4,902.9) / 0.60 = 24,771.5 um2, plus the column of 12,263.7 um2: 37,035.2 um2,
       183.492 x 201.960 um
   * - die (four rows of margin on each side)
     - 61.938 x 40.500 um, 2,508.5 um2
     - 185.652 x 204.120 um, 37,895.3 um2 (183.168 x 202.500 um, 37,091.5 um2 at release 1.3)
   * - against the release
     - 72.252 x 40.500 um, 2,926.2 um2: 14.3% less
     - 197.586 x 217.620 um, 42,998.7 um2: 11.9% less
   * - die-area goal
     - 2,560 um2, which holds down to a start of about 66.6%
     - 38,000 um2

- Partition. The east edge carries 405 pins (``bw_*``, ``rd_*``, ``jc_*``, ``sts_*``, ``cfg_*``, ``clk_core``) on
  M4 at two tracks (0.096 um), which need the released 40.5 um: a 37.26 um edge holds 372 with the corner
  clearance. So the partition keeps its 142-row height and takes the area from its width. Its placement density
  is 0.74, above the starting utilization, since global placement cannot pack cells denser than its density.
- Top. The column of four 40.5 um partitions and three 12 um channels is 198 um high, taller than a 1 to 1.1 core
  of the top's area allows with a margin of 1 um at each end (199.7 um). The core height therefore follows the
  column and its margin on whole row pairs (371 pairs, 200.340 um), about 1 to 1.107, and the width takes the
  rest of the area. The channels stay at 12 um.
- Area left to logic. Of the top's own area, the register files, their halos, the keep-out and the soft-blocked
  strips take no logic. The floorplan check counts the rows' area outside all of them and refuses a floorplan
  where none is left, or where the compact top's cells take more than 64% of it. The pin halos are trimmed from
  3.0 to 2.0 um, and the strips north and south of the column shrink with the margin; the figures of each
  floorplan stand in the compact baseline record. The routed logic density there is the figure to watch.
- Placement density. Global placement packs the top's movable cells to 62.7% of the core that it counts, and
  its minimum feasible density on the compact floorplan is 0.715 (design review, C2), so the compact top places at
  a density of 0.73, as the partition places at 0.74 above its 68%.

Floorplan
~~~~~~~~~

- Partitions in one column on the west edge, 4 um from the core's west side, slice 0 north, 12 um channels,
  centred in height; the even-round banks beside their slices, pins east, as in the base grade.
- Keep-out 25 x 25 um centred at 80% of the die width and 45% of its height: 134.034 to 159.034 um by 78.625 to
  103.625 um, 23.1 um from the core's east side.
- Odd-round banks north and south of the keep-out, set by the plan and not by a test of the width east of it
  (which would take an east column too narrow for two macros, their halos and the port strip). Each pair stands
  side by side in one row of macros, pins west, on the first row clear of the keep-out and its halo: north of it
  the bank of slice 1 in the keep-out's own columns and the bank of slice 0 to its west, south of it slice 2's
  and then slice 3's. The western bank keeps four sites between its last halo and the nearer bank's pin halo.
  The first plan stacked each pair in the keep-out's columns at a pitch of whole rows rounded up (129 rows);
  with the keep-out between them the stacks made a wall from 9 to 173 um of the core's height between the read
  logic and the east edge, and the first global route overflowed by 1,705 tracks where the output buffers'
  nets crossed it, against 135 with the rows (compact baseline record). The read address fan-out and the read
  data convergence keep their stages.
- Context memories in the middle of the band between the even banks and the odd rows' pin halos, in port order
  from north.
- Pins: the slices' inputs beside their partitions on the west edge, fabric port p in the p-th quarter of the
  east edge, scan on the south edge; APB, clocks and the core and APB resets on the north edge east of the column,
  since the column leaves about 1 um above it.

Monitor corridor
~~~~~~~~~~~~~~~~

The corridor that ECO 1 cleared in the released tops is part of this floorplan: 16 M6 tracks inside the keep-out's
rows from its west side to the east edge, and 16 M7 tracks across the keep-out's full height, each held by a routing
obstruction of the layer's width from the floorplan on. Each layer's tracks are the 16 routing tracks nearest the
middle of the gap between two pairs of supply straps of the standard-cell grid nearest the keep-out's centre, as
the plan's strap pitch and offset place them. Once the grid stands, a check reads every M6 and M7 supply shape of
the database, the macro stacks' among them, and refuses the floorplan if one comes within the layer's spacing of
a track. The floorplan writes the corridor in the format that the corridor check reads, and the floorplan check
refuses a floorplan without the 32 obstructions. In the first compact floorplan the M6 tracks run at 90.576 to
91.536 um between supply edges at 88.521 and 93.249 um, and the M7 tracks at 149.072 to 150.032 um between the
edges of two register-file stacks' straps at 148.300 and 150.456 um, which reach 0.545 um into the keep-out's
rows (design review, C4).
The top's abstract is open over the keep-out below M6 and over the corridor on M6 and M7.

Power grid and clocks
~~~~~~~~~~~~~~~~~~~~~

The grid is the base grade's, laid out again by the same scripts on the new core: M1 and M2 rails, M5 and M6
straps every 5.4 um, M7 every 10.8 um, the M8 and M9 mesh, stacks over each register file and M7 straps over each
partition. The load figures (2.0 and 0.6 mW a macro, the partitions at their own sign-off power) and the split of
the IR limit (1.0% in a partition, 2.0% at the top) are the same. The bumps (16 um, 50 um pitch for each rail,
the rails half a pitch apart) are centred on the new core: VDD columns at 16.6, 66.6, 116.6 and 166.6 um and VSS
columns at 41.6, 91.6 and 141.6 um, 16 VDD and 12 VSS bumps against 20 and 16 on the released die. A VDD column
(66.6 or 116.6 um) and a VSS column (91.6 or 141.6 um) cross or pass within 3 um of every bank column and row.

The clock trees keep the base grade's structure and rules. The offsets are derived again from the compact
placement (compact baseline record, Q1): the register files' write clocks 60 ps early, as the writes keep at
least 546 ps of setup while every register-file input needs 50 ps of hold; the context memories' read clocks
30 ps early, since the context read data into the engines' result registers kept only 5.0 ps where the read
enables into the same macros kept 130.9 ps; bank read clocks and every register at the mean. The offset list is
``flow/variants/compact_offsets.txt``, and the offset table is written from the routed compact top.
The slice inputs' hold is repaired on global routes with 15 ps more margin than the flow's 10 ps, since detailed
routing took up to 22 ps from their global-route estimate (compact closure record).

Closure order
~~~~~~~~~~~~~

Both levels are judged at global placement and global route first, at SS with scan flops, clock gates, OCV and
uncertainty in: the overflow map, the worst paths by class and the routed logic density. The top steps back from
60% only for a reason read from those reports, and stays within the die-area goal. The risks are congestion where
the eight read-data buses converge on the crossbar at a logic density above the release's, hold at FF with shorter
wires against the 8% and 10% hold-buffer shares, the fabric port strip on a shorter east edge, and IR over a mesh
with fewer bumps.

Low-power derivative
--------------------

The compact top signs off at 180.5 mW at the workload (SS), and a chip of twelve ports pays that twelve times
on its hottest port. The low-power derivative is the compact derivative with its clock power recovered: the same
outlines, floorplans, corridor, constraints, clocks, modes, ports, port budgets and targets, and the same
function (the model and the testbench are unchanged). Its levels are ``lodm_slice_lp`` and ``lodm_top_lp``. The
top adds two goals at the workload at SS: ``power_mw`` at most 100 and the top's own cells, ``cell_power_mw`` =
``power_mw - macro_power_mw`` (the partitions count as macros there), at most 11.0 mW. The low-power RTL is
selected by the define ``LODM_LOW_POWER``, which the derivative's design files set; without it every unit
elaborates exactly as released. It builds with ``make ... VARIANT=lp`` in ``build/lp`` from
``flow/variants/lp.mk``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The classes of the compact release at the workload, from the sign-off's per-instance power (low-power baseline
record, L0):

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Class
     - mW
     - Cause
   * - 16 bank register files, Liberty internal power
     - 96.8
     - 1.345 pJ on every edge of both port clocks, enabled or not, and both clocks run every core cycle
   * - 4 context memories, Liberty internal power
     - 24.2
     - the same
   * - register files' leakage and other pins
     - 2.7
     -
   * - register files at the specification's figure
     - 34.4
     - 2.0 and 0.6 mW a macro, added by the sign-off; fixed
   * - four partitions
     - 8.6
     - 660 of a partition's 3,243 flops ungated
   * - top's own cells
     - 13.8
     - 6,014 of 15,962 flops ungated (6.5 mW), clock network 4.8 mW, combinational 1.7 mW, leakage 0.7 mW

At the workload the bank write enables are high on 33% of core cycles, the read enables on 3.4% and the context
enables on about 1%, and most of the read side holds its state until the clients are released.

Register-file port clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port of a bank (its two macros together) and each port of a context memory has a clock gate of its own, 24
in all. The macros keep their own enables, because the macro model corrupts a read that meets an enabled write
of the same entry.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Enable
     - Driven from
   * - ``g_bank_gate[b].u_write_gate``
     - ``bw_we`` of slice b/2, round b mod 2
     - the partition's write-enable register, which drives the macros' ``wen_in``
   * - ``g_bank_gate[b].u_read_gate``
     - ``bank_read_enable[b]``
     - the scheduler's register, which drives ``ren_in``
   * - ``u_engineN.u_context_write_gate``
     - ``result_valid``
     - the result register, which drives ``wen_in``
   * - ``u_engineN.u_context_read_gate``
     - ``jc_apply | (running & round_open & |mask)``
     - registers; the issue condition without its space and collision terms

The context read enable of the macro (``operation_issue & ~read_collision``) is decided late in the issue
selection and cannot be registered a cycle earlier without a new stage in the context loop, so its gate takes
the registered superset and the macro keeps its exact enable. The other three kinds take the very register that
drives the macros' enables, so the gate and the macro cannot disagree.

Idle flops
~~~~~~~~~~

Flops that hold their value on most cycles are clocked through gates whose enables come from registers: the
load condition where it is early, or a registered superset of it where the exact condition is late. No enable
comes from the scheduler's pick, the engines' context loop or ``fpN_ready``, and every enable includes its
domain's synchronized reset, so every register still resets as the interface specification says. A flop behind
a superset keeps its own select on D. Flops that load on most cycles stay on the free clock: the frame input
register and the writer's bank-write registers in the partition, the input registers and one-bit flags of the
engines.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Flops
     - Gates and their enables (each with the synchronized reset)
   * - request queues (4)
     - 1,204
     - one a queue on ``count != 0 | enqueue_valid``: entries, count, head bank, second candidate
   * - scheduler
     - 176
     - read address, picked bank and tag on an occupied queue or a request; crossbar selects on a pick of the
       cycle before
   * - crossbar
     - 540
     - one a port on its select's valid
   * - output buffers (4)
     - 672
     - one a buffer on an incoming or a stored word; ``fpN_ready`` is left out and the head keeps its select
   * - registers, APB bridge
     - 422
     - access registers from an access's start to its select stage; client, slice and MSI selects on a
       register write or the core reset; the bridge's held access on its select, busy or ready
   * - engines (4)
     - 2,144
     - 11 a engine: presence, leads, rounds, client sets, stage, result, expander, operations, credits, oldest
       round and its leads, error counters, each on its own load condition from registers
   * - jc router, slot list
     - 498
     - pending reports and engine outputs on a report; the slot list's pass, visit, port, claim and output
       registers on their phase
   * - partition (each)
     - 234
     - eight gates: frame state, BIP-8 check, multiframe state, PSI capture, JC decode and state, published
       round, status

The enable of the bridge's access gate takes ``apb_psel`` from its port, since an access starts there; it has
5 ns of the 10 ns APB period to spare (design review, L4). Registers behind a superset now hold their old value
on cycles where the release reloaded them and nothing reads them, among them ``fpN_data`` and ``fpN_tag`` while
``fpN_valid`` is low, which the interface defines only with valid.

Every gate with logic of its own has an assertion beside it that restates its enable from other signals and
fails when the gated clock rises without it. Each assertion has a failing case in ``tests/cases/lp_gates`` that
forces the gate's enable on, and ``make test-lp-gates`` runs the workload once unpatched and once with each case,
which must stop on that gate's assertion.

Clock tree
~~~~~~~~~~

The register-file gates stand beside their macro pins, and each drives its pins through a clock buffer sized
for them: BUFx12f into a bank's two pins of 25 fF, BUFx6f into a context pin (the kit's smallest gate straight
into two pins would take about 310 ps at SS). The gates' clock pins are the offset sinks: each is attached to the
tree at its pins' intent less the delay of the gate and its buffer, measured at the macro pins, and a group left
off its target is trimmed by the size of the gate's buffer within 50 ps of slew. The offset list and table still
name the macro pins, and the offset table refuses a pin that is not behind its gate or whose clock slew at SS is
over 60 ps. The flop gates are sinks of the tree builder, which clusters the flops behind each gate and sizes
their levels to the load, within the insertion limit of 595 ps and 100 ps of skew net of the offsets.

Estimate
~~~~~~~~

Gating the register-file ports removes about 79 mW (banks) and 24 mW (context memories) of the Liberty power,
leaving about 77 mW at the top; the flop gates and the clock network take the top's own cells from 13.8 to about
9 mW, about 72.5 mW in all. The routed top of run L7 signs off at 68.56 mW: 20.5 mW of register-file Liberty
power, 34.4 mW at the specification's figure, 7.7 mW in the partitions and 6.0 mW in the top's own cells (README,
Low-power derivative). The kit's register-file view charges an idle clock edge at full energy, which a real
register file does not, so the register-file saving is an upper bound and the cells' saving is the firm part.
