Interface
=========

Katoomba-TDP is seen through four ports: the pixel bus, the track stream, the AXI4-Lite configuration port with its interrupt, and the scan port. This manual gives everything that can be observed at them, so that the block can be verified from it alone. Sizes depend on the parameter ``TRACKS`` (the number of track slots), which is set at synthesis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Pixel clock, 80 MHz (83.3 MHz after the timing ECO, 90 MHz in the speed grade). Every port except the configuration port and ``irq`` is sampled or driven on its rising edge.
   * - ``cfg_clk``
     - in
     - Register clock at half the pixel clock. Its rising edge coincides with every other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Pixel-domain reset, active low, asynchronous.
   * - ``cfg_rst_n``
     - in
     - Register-domain reset, active low, asynchronous.

Each reset is taken into its own domain through a two-stage synchroniser that both asserts and releases it on a rising edge of that domain's clock. A domain is therefore in reset from the second clock edge after its reset pin falls until the second clock edge after it rises, and its clock must run while the pin is low. In ``test_mode`` the synchronisers are bypassed and the pins clear the flip-flops directly.

Because the synchroniser asserts on a clock edge, an ``rst_n`` pulse that spans a single rising edge of ``clk`` holds the pixel domain in reset for a single ``clk`` cycle, and a shorter pulse between two edges may not reset it at all. Such a reset has the full effect of a pixel-domain reset (see Resets). From revision D (``ID`` 0x54445003) on it is recorded in ``STATUS`` bit 6, whichever of the two ``clk`` cycles of a ``cfg_clk`` period it falls in.

The two resets are independent. A reset of one domain leaves the state of the other domain as it is (status, counters, configuration, slots and queues), and every signal that crosses between the domains comes from a flip-flop that changes only on a clock edge, so the crossing is timed like any other synchronous path.

Pixel bus
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``px_valid``
     - 1
     - A beat is on the bus.
   * - ``px_sof``
     - 1
     - The beat is the first of an exposure. Read only with ``px_valid``.
   * - ``px_data``
     - 96
     - Eight 12-bit pixels. Lane l is in bits 12l+11 to 12l.

An exposure is 512 beats on consecutive cycles, starting with the beat that has ``px_sof`` set. Beat b (0 to 511) holds row b/8 of the window and columns 8(b mod 8) to 8(b mod 8)+7, so lane l carries column 8(b mod 8)+l. The bus cannot be stalled.

Framing
~~~~~~~

* The exposure number counts exposures from 0 after a pixel-domain reset, modulo 65536. Every beat with ``px_sof`` starts a new exposure and takes the next number.
* A beat without ``px_sof`` after beat 511, or before the first ``px_sof`` after a reset, is ignored.
* An exposure ends after beat 511, or early when ``px_valid`` is low in a cycle where beat 1 to 511 is due, or when a beat with ``px_sof`` arrives in its place. An early end is a framing error. The beats received are processed as usual, residuals of pixels that did not arrive count as zero, and the exposure's end still reaches the linker.
* The configuration set is copied when the ``px_sof`` beat is registered, and the whole exposure uses it, including its last candidates and its end step (see Configuration).

History fill
~~~~~~~~~~~~

The history macros cannot be reset. After a pixel-domain reset the block is in fill mode: each exposure writes all four samples of every word it reaches with the current sample, the median is the current sample, every residual is zero, and no pixel is flagged. Fill mode ends with the first exposure that delivers all 512 beats, so that an exposure cut short during the fill leaves the block in fill mode. A fill exposure has no candidates, and the linker sees only its end.

Processing
~~~~~~~~~~

For a pixel value x (0 to 4095) the companded sample is s = floor(sqrt(16x + 6)), which is never above 255. Each history word holds the pixel's last four samples, one per byte. The current sample replaces byte (exposure number mod 4), and the other bytes are kept. Outside fill mode the median m of the four stored bytes and s is taken, and the residual is r = s - m (-255 to 255).

The matched filter gives, for every pixel,

   F(x,y) = c r(x,y) + e (r(x-1,y) + r(x+1,y) + r(x,y-1) + r(x,y+1)) + k (r(x-1,y-1) + r(x+1,y-1) + r(x-1,y+1) + r(x+1,y+1))

with the signed 8-bit coefficients c, e and k. A residual outside the window (x or y below 0 or above 63), of a pixel whose beat did not arrive, or of another exposure counts as zero. F is a 20-bit signed number and does not overflow.

A pixel is a candidate when F is at or above the threshold T and F is a local maximum:

* F(x,y) is greater than each of F(x-1,y-1), F(x,y-1), F(x+1,y-1) and F(x-1,y), and
* F(x,y) is at least each of F(x+1,y), F(x-1,y+1), F(x,y+1) and F(x+1,y+1).

A neighbour outside the window, or whose beat did not arrive, never suppresses a candidate, and only a pixel whose beat arrived can be a candidate. Two pixels side by side in a row can't both be candidates, so a beat gives at most four.

A pixel of the window's border ring (column 0 or 63, or row 0 or 63) is never a candidate. The ring pixels carry random telegraph noise from the window's boundary readout, which the median background does not remove, and the link block discards candidates on the ring in any case, because the matched filter sees only part of a source there. The rule changes nothing else: a ring pixel's residual still enters the matched filter, and its F is still compared as a neighbour in the local-maximum test, so a ring pixel whose F is greater than its inner neighbour's still suppresses that neighbour, and neither is a candidate. No register bit controls the rule. It holds from revision B (``ID`` 0x54445002). In revision A (``ID`` 0x54445001) a ring pixel is a candidate by the test above like any other pixel.

The flag of a pixel of beat b is registered exactly 30 cycles after the cycle in which beat b is on the pins. Its detection cycle, reported with the candidate, is b + 30 and counts from the cycle in which beat 0 of the exposure is on the pins. Candidates reach the linker in raster order (by row, then by column).

Track stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``trk_valid``
     - 1
     - A report word is on ``trk_data``.
   * - ``trk_ready``
     - 1
     - The receiver takes the word in a cycle where both are high.
   * - ``trk_data``
     - 32
     - Report word.
   * - ``trk_last``
     - 1
     - Last word of a report.

Once ``trk_valid`` is high it stays high, with ``trk_data`` and ``trk_last`` unchanged, until the word is taken. Words of different reports never interleave. ``trk_valid`` is low while the pixel domain is in reset, and a pixel-domain reset discards every report not yet taken, including one partly sent.

Every report starts with a word whose bits 31 to 28 give its type. Reserved bits are 0.

Candidate report
~~~~~~~~~~~~~~~~

One for every candidate that the linker takes, in the order taken.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 1
   * - 0
     - 27:26
     - Outcome: 0 matched a track, 1 seeded a track, 2 unmatched and entered in the seed table, 3 unmatched and not entered
   * - 0
     - 25:20
     - Slot matched or seeded, else 0
   * - 0
     - 19:14
     - Row y
   * - 0
     - 13:8
     - Column x
   * - 0
     - 7:0
     - Exposure number, bits 7:0
   * - 1
     - 31:22
     - Detection cycle
   * - 1
     - 19:0
     - F, signed

Track end report
~~~~~~~~~~~~~~~~

One for each slot that ends in an end step, in slot order, after that exposure's candidate reports.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 2
   * - 0
     - 27
     - Reason: 0 too many misses, 1 left the window
   * - 0
     - 25:20
     - Slot
   * - 0
     - 15:0
     - Exposure number of the end step
   * - 1
     - 27:16
     - Predicted y, signed, 8 integer and 4 fraction bits, as left by the end step
   * - 1
     - 11:0
     - Predicted x, likewise
   * - 2
     - 15:8
     - Velocity y, signed, 4 integer and 4 fraction bits, in pixels an exposure
   * - 2
     - 7:0
     - Velocity x, likewise

Closing report
~~~~~~~~~~~~~~

One for each exposure end record (see Exposure records), after its track end reports. Counts saturate at 4095. Candidates detected, here and in ``CANDIDATES``, are the pixels that pass the candidate test of section Processing, so in revision B no ring pixel is counted.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:28
     - 3
   * - 0
     - 27
     - Framing error: the exposure ended early
   * - 0
     - 26
     - Fill: the exposure was a history fill and had no candidates
   * - 0
     - 25:16
     - Beats received (1 to 512)
   * - 0
     - 15:0
     - Exposure number
   * - 1
     - 31:28
     - Configuration generation used by the exposure
   * - 1
     - 27:16
     - Candidates detected
   * - 1
     - 11:0
     - Candidates dropped by the candidate queue
   * - 2
     - 27:16
     - Candidates beyond the list capacity of 128
   * - 2
     - 11:0
     - Unmatched candidates not entered because the seed table was full
   * - 3
     - 31:16
     - Exposures merged into this record, minus one (0 for an ordinary exposure)
   * - 3
     - 11:0
     - Seed pairs that found no free slot
   * - 4
     - 6:0
     - Active tracks after the end step

Track linker
------------

The linker has ``TRACKS`` slots (16 in this design). Each holds a predicted position p (x and y, signed, 8 integer and 4 fraction bits), a velocity v (x and y, signed, 4 integer and 4 fraction bits, saturating at -8 and +7.9375), and active, pending, claimed and miss-count state. A candidate position c is its column and row, with zero fraction.

Candidates
~~~~~~~~~~

The linker takes one candidate a cycle, in queue order.

1. Gate and claim. A slot gates the candidate when it is active, not claimed, and both abs(c.x - p.x) and abs(c.y - p.y) are at most the gate G. The gated slot with the lowest index is claimed. The claim is seen by the next candidate, so two candidates never claim one slot in an exposure.
2. Update. A claimed slot takes e = c - p per axis and becomes p + (e >>> ALPHA) and sat(v + (e >>> BETA)), where >>> is an arithmetic shift of the 8.4 and 4.4 fixed-point values, and its miss count is cleared. The outcome is 0.
3. Seeding. An unmatched candidate is tested against each valid entry s of the seed table under each hypothesis h. The pair is found when abs(c.x - s.x - h.x) and abs(c.y - s.y - h.y) are both at most the seed tolerance. The entry with the lowest index, then the hypothesis with the lowest index, wins. If a slot is free (neither active nor pending), the lowest free slot is seeded with p = c and v = sat(c - s), becomes pending, and the entry is removed from the table. The outcome is 1. If no slot is free, the pair is counted as having found no free slot and the entry stays.
4. An unmatched candidate that seeded nothing enters the seed table of the next exposure if that table holds fewer than 16 entries (outcome 2), else it is counted (outcome 3).
5. The first 128 candidates of an exposure are written to its list in the link store; the rest are counted.

Exposure end step
~~~~~~~~~~~~~~~~~

After the last candidate of an exposure that the linker takes, and before any candidate of a later exposure, every slot is stepped once, in one cycle:

* A pending slot becomes active, with its miss count at 0, and p becomes p + v.
* An active slot that was claimed in the exposure clears its claim and its miss count, and p becomes p + v.
* An active slot that was not claimed adds one miss. When the miss count reaches the miss limit L (L = 0 acts as 1) the track ends with reason 0. Otherwise p becomes p + v.
* A slot whose new p lies outside the window by more than the gate (p.x or p.y below -G, or above 63 + G) ends with reason 1.

A slot that ends becomes free and gives a track end report. The seed table of the exposure becomes the table that the next exposure's candidates are tested against, and the next table starts empty. Then the closing report is queued.

Exposure records
~~~~~~~~~~~~~~~~

Every exposure gets an end record when its ``px_sof`` beat is registered. The record holds the exposure's number and configuration set, and its counters as they accumulate, and it is closed when the exposure's last beat has left the peak detector. The linker takes the records in order and makes one end step and one closing report for each.

Eight records can be open at once. A record is in use from its ``px_sof`` beat until its closing report is queued. When all eight are taken and another exposure starts, its end is merged into the newest record: that record's merge count goes up by one, the new exposure's candidates are all dropped and counted there as candidates detected and as candidates dropped by the candidate queue (in ``CANDIDATES``, ``DROPPED`` and ``STATUS.dropped`` too), and the linker makes one end step for each exposure merged, all with that record's configuration, followed by a single closing report. Its beats received, framing-error and fill bits are those of the record's own exposure. Each end step carries the number of its own exposure. A merge count that would pass 65535 stays at 65535 and sets the status bit ``ends_lost``. It takes 65,535 merged exposures, a stall of about 0.4 s on ``trk_ready`` with whole exposures and less with shorter ones, and exposures of one or two beats can reach it with ``trk_ready`` held high. An exposure that would merge into a saturated record gets no end step.

Candidate queue
~~~~~~~~~~~~~~~

The queue holds 16 candidates and takes all the candidates of a beat in one cycle. When a candidate finds no room, it is dropped, and so is every later candidate of the same exposure, so that each exposure keeps a prefix of its candidates in raster order. Drops are counted in the exposure's record. The pixel pipeline never waits.

When the report FIFO (32 words) cannot take a report, the linker waits and the queue fills.

Link store
~~~~~~~~~~

The ninth macro holds the candidate lists and the slot records. The AXI4-Lite window at 0x800 gives its 512 words, read only.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 127
     - List of the last exposure with an even number
   * - 128 to 255
     - List of the last exposure with an odd number
   * - 256 + 2s
     - Slot s, word A
   * - 257 + 2s
     - Slot s, word B

A list word is {exposure number bits 7:0, outcome (2 bits), slot (6 bits), 2 zero bits, y (6 bits), 2 zero bits, x (6 bits)}, from bit 31 down. Only the first n words of a list are valid, where n is the entry count in ``LIST0_INFO`` or ``LIST1_INFO``. Both are cleared by a pixel-domain reset, and the rest of the store is undefined until written. Every end step sets the information of its exposure's parity, with an entry count of 0 for an exposure that listed no candidate.

Slot word A is {active, pending, 2 zero bits, miss count (4 bits), predicted y (12 bits), predicted x (12 bits)}. Word B is {exposure number of the end step (16 bits), velocity y (8 bits), velocity x (8 bits)}. A record holds the slot as the last end step left it. In the record of a free slot only the active and pending bits are defined. Both words of every changed slot are written from a copy taken at that end step, before the next end step, so a record never mixes two exposures and candidates never wait for it. The first end step after a pixel-domain reset rewrites the record of every slot.

An AXI4-Lite read of a word in the cycle that the linker writes it returns the new word.

Configuration port
------------------

The slave is AXI4-Lite with 12-bit addresses and 32-bit data on ``cfg_clk``, with the ports ``s_axil_awvalid``, ``awready``, ``awaddr``, ``awprot``, ``wvalid``, ``wready``, ``wdata``, ``wstrb``, ``bvalid``, ``bready``, ``bresp``, ``arvalid``, ``arready``, ``araddr``, ``arprot``, ``rvalid``, ``rready``, ``rdata`` and ``rresp``. Address bits 1:0 are ignored, ``awprot`` and ``arprot`` are accepted and not used, and ``wstrb`` selects the bytes written. The slave handles one write and one read at a time. Address and data of a write may come in either order or together. When a write and a read are both ready in one cycle the write is performed first, so a read of the written address returns the new value. The ready signals are low while the register domain is in reset.

Unmapped addresses read 0, and writes to them or to read-only registers are ignored, all with the response OKAY. A read of the link store while the pixel domain is in reset returns 0 with SLVERR.

``irq`` is high while any of the status bits 6:0 and its enable in ``IRQ_ENABLE`` are both set (bits 5:0 in revisions A to C). It is registered on ``cfg_clk``, so it follows a status or enable change one ``cfg_clk`` edge later.

Registers
~~~~~~~~~

Bits that no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54445005
     - Block identity and version: 0x54445005 in revision F, 0x54445004 in revision E and in the compact derivative ``tdps``, 0x54445003 in revision D, 0x54445002 in revisions B and C, 0x54445001 in revision A. Revision E has the function of revision D, and the compact derivative that of revision E. Revision F has revision E's function with the history read of two short exposures in a row and the count of ``TRACKS`` across an end step repaired, as this manual gives them (Specification, section Revision F). Revision D was withdrawn without sign-off and never shipped. Two layouts can read one value, since bits 3:0 are set by metal-programmable ties: revisions B and C read 0x54445002, and revision E and the derivative 0x54445004. They are told apart by their LEF, GDS, hand-off views and pattern sets. A later function gets the next value of bits 3:0, given out once for both layouts that carry it, and firmware tests for a function with ``ID`` at or above the value that introduced it, as it tests for 0x54445003 or above today.
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0: write 1 to commit the staging set. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - Sticky event bits, see below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 6:0 enable the status bits 6:0 on ``irq`` (bit 6 from revision D on)
   * - 0x010
     - ``FILTER_COEF``
     - RW
     - 0x00040810
     - Bits 7:0 c, 15:8 e, 23:16 k, all signed
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0x00000400
     - Bits 19:0: T, signed
   * - 0x018
     - ``GATE``
     - RW
     - 0x00000030
     - Bits 7:0: G, unsigned, 4 integer and 4 fraction bits
   * - 0x01C
     - ``TRACK_CONFIG``
     - RW
     - 0x00001321
     - Bits 1:0 ALPHA, 6:4 BETA, 10:8 miss limit L, 13:12 seed tolerance
   * - 0x020
     - ``HYPOTHESES``
     - RW
     - 0xF0100F01
     - Byte n is hypothesis n: bits 3:0 h.x and 7:4 h.y, signed pixels an exposure
   * - 0x024
     - ``COMMITTED``
     - RO
     - 0
     - Bits 3:0: configuration generation, counted up by each commit
   * - 0x040
     - ``EXPOSURES``
     - RO, W clears
     - 0
     - Bits 15:0: exposures started
   * - 0x044
     - ``FRAMING_ERRORS``
     - RO, W clears
     - 0
     - Bits 15:0: exposures ended early
   * - 0x048
     - ``CANDIDATES``
     - RO, W clears
     - 0
     - Bits 15:0: candidates detected
   * - 0x04C
     - ``DROPPED``
     - RO, W clears
     - 0
     - Bits 15:0: candidates dropped by the candidate queue
   * - 0x050
     - ``TRACKS``
     - RO
     - ``TRACKS`` in bits 22:16, else 0
     - Bits 6:0 active tracks, bits 22:16 ``TRACKS``. Every read gives the count before an end step or after it. In revisions A to E one read in an end step can count both a slot that the step makes active and one that leaves the window in it.
   * - 0x054
     - ``LIST0_INFO``
     - RO
     - 0
     - Bits 15:0 exposure number, 23:16 entry count, 31 valid, of the list at words 0 to 127
   * - 0x058
     - ``LIST1_INFO``
     - RO
     - 0
     - The same for words 128 to 255
   * - 0x800 to 0xFFC
     - link store
     - RO
     - undefined
     - Word (address - 0x800)/4

The configuration registers 0x010 to 0x020 are staging registers. A write of 1 to ``CONTROL`` bit 0 copies all of them at once into the committed set and counts up the generation. Each exposure copies the committed set when its ``px_sof`` beat is registered. A write is performed on the ``cfg_clk`` edge that raises ``bvalid``. An exposure whose ``px_sof`` beat is registered on a later ``clk`` edge uses the new set, and one registered on that edge or earlier the old. Every field of a set changes together.

``STATUS`` bits, each set by its event in the pixel domain and held until cleared:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``exposure_done``
     - a closing report is queued
   * - 1
     - ``framing_error``
     - an exposure ends early
   * - 2
     - ``dropped``
     - the candidate queue drops a candidate
   * - 3
     - ``track_ended``
     - a track end report is queued
   * - 4
     - ``merged``
     - an exposure end is merged into a record
   * - 5
     - ``ends_lost``
     - a merge count saturates
   * - 6
     - ``pixel_reset_seen``
     - the pixel domain was in reset (from revision D on, register domain, see below)
   * - 8
     - ``pixel_reset``
     - (read only) the pixel domain is in reset

The status bits 5:0 and the counters at 0x040 to 0x04C live in the pixel domain. Any write to a counter clears it, whatever its ``wstrb``. A write of 1 to one of these bits, or any write to a counter, acts in the pixel domain on exactly one ``clk`` edge. When it meets an event in the same ``clk`` cycle, the clear acts first and the event is then counted, so the bit stays set and the counter reads 1. Counters saturate at 65535.

Bit 6, ``pixel_reset_seen``, lives in the register domain, so that the host learns of a pixel-domain reset that cleared bits 5:0 and the counters. It is set on a rising edge of ``cfg_clk`` when the pixel domain was in reset in either of the two ``clk`` cycles that end at that edge. Every pixel-domain reset therefore sets it, a reset of a single ``clk`` cycle included. It is cleared on the ``cfg_clk`` edge at which a write of 1 to bit 6 with ``wstrb`` bit 0 set is performed (the edge that raises ``bvalid`` for that write), unless it is set on the same edge, when it stays set, as for bits 5:0. A pixel-domain reset keeps it, and a register-domain reset clears it. It reads 0 while the register domain is in reset and can first be set on the first ``cfg_clk`` edge after the register domain leaves reset. After power-up it therefore reads 1 if, and only if, the pixel domain was in reset in either of the two ``clk`` cycles that end at that edge, and a host should clear it at start. Revisions A to C have no bit 6 and read it as 0. Firmware finds bit 6 in ``STATUS`` and ``IRQ_ENABLE`` wherever ``ID`` reads 0x54445003 or above.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - The pixel pipeline, candidate queue, exposure records, linker slots, seed tables, report FIFO, status bits 5:0, counters and list information are cleared, ``STATUS`` bit 6 is set, and the exposure count restarts at 0. Beats are ignored until the first ``px_sof`` after release, and the block enters fill mode. ``trk_valid`` is low during the reset. The configuration registers, the committed set and ``IRQ_ENABLE`` are kept, and the first exposure after release uses the committed set. AXI4-Lite reads of pixel-domain registers return their reset values, and link-store reads return SLVERR.
   * - ``cfg_rst_n`` alone
     - The staging registers, the committed set, ``IRQ_ENABLE`` and the generation return to their reset values, ``STATUS`` bit 6 is cleared, any AXI4-Lite transfer in progress is abandoned and the ready signals are low. ``irq`` is low. The pixel domain runs on, and the first exposure whose ``px_sof`` beat is registered after the register domain enters reset (section Clocks and resets) uses the default set. The status bits 5:0 and counters are kept.
   * - both
     - Both outcomes. ``STATUS`` bit 6 then reads as after power-up.

What the table gives for ``STATUS`` bit 6 holds in revisions D and E (``ID`` 0x54445003 and 0x54445004). Revisions A to C have no bit 6.

A transfer in the first cycle after a reset ends is accepted as usual: a ``px_sof`` beat in the first cycle after the pixel-domain reset ends starts exposure 0, and an AXI4-Lite address in the first ``cfg_clk`` cycle after the register-domain reset ends is accepted.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also opens every clock gate.
   * - ``test_mode``
     - 1
     - Takes the reset synchronisers out of the reset paths.
   * - ``scan_in``
     - 8
     - Chain inputs
   * - ``scan_out``
     - 8
     - Chain outputs

Every flip-flop is a scan flip-flop on one of eight chains, and ``scan_in[c]`` and ``scan_out[c]`` are the ends of chain c. Chains 0 to 6 hold the pixel-domain flip-flops and shift on ``clk``, and chain 7 holds the register-domain flip-flops and shifts on ``cfg_clk``. The order of each chain is part of the delivered netlist, and the lengths are listed in the Integration notes, section Scan. Flip-flop i of a chain is the i-th from its ``scan_in`` end, counting from 0. In functional use ``scan_en`` and ``test_mode`` are held at 0, and ``scan_out`` is then not specified.

Test conditions
~~~~~~~~~~~~~~~

A scan test consists of a chain test followed by patterns, each of which is a load, one capture cycle and an unload. ``test_mode`` is held at 1 for the whole test. Both clock pins are driven by one tester clock at 25 MHz, so ``clk`` and ``cfg_clk`` have the same edges, and in capture both domains take the same single edge.

``rst_n`` and ``cfg_rst_n`` are held at 1 for the whole test. With ``test_mode`` at 1 the reset pins clear the flip-flops directly, without the synchronisers, so a low reset pin would clear the chains during a load and the captured state during capture. The scan test therefore does not cover a fault that keeps a flip-flop out of reset.

Every tester cycle is 40 ns long and has the same timing:

.. list-table::
   :header-rows: 1

   * - Time in the cycle
     - Event
   * - 0 ns
     - ``scan_en``, ``scan_in`` and the functional inputs change. Both clocks are low.
   * - 15 ns
     - ``scan_out`` and the functional outputs are strobed.
   * - 20 ns
     - ``clk`` and ``cfg_clk`` rise together.
   * - 40 ns
     - Both clocks fall, and the next cycle begins.

The ports are driven and observed as follows:

.. list-table::
   :header-rows: 1

   * - Port
     - Chain test
     - Load and unload
     - Capture cycle
   * - ``test_mode``, ``rst_n``, ``cfg_rst_n``
     - 1
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 1
     - 0
   * - ``clk``, ``cfg_clk``
     - tester clock
     - tester clock
     - tester clock, one rising edge
   * - ``scan_in``
     - 0, 0, 1, 1 repeated
     - the load
     - any value
   * - Functional inputs
     - any value, held
     - the pattern's values from the first cycle
     - held from the load
   * - ``scan_out``
     - compared from cycle L on
     - the unload of the previous pattern, compared
     - not compared
   * - Functional outputs
     - not compared
     - not compared
     - compared at 15 ns

The functional inputs are every input other than the clocks, resets and scan ports (``px_valid``, ``px_sof``, ``px_data``, ``trk_ready`` and the AXI4-Lite inputs). The functional outputs are ``trk_valid``, ``trk_data``, ``trk_last``, ``irq`` and the AXI4-Lite outputs. A bit that the pattern set gives as unknown is not compared.

Load and unload
~~~~~~~~~~~~~~~

A load is L shift cycles with ``scan_en`` at 1, where L is the length of the longest chain. On shift cycle k (0 to L-1) ``scan_in[c]`` takes bit k of the load of chain c. After the load, flip-flop i of a chain holds the bit taken on cycle L-1-i. A chain shorter than L takes its first L-n bits as fill, which leave through its end, where n is the length of the chain.

Each load also unloads the state that the previous pattern captured. At 15 ns of shift cycle k, ``scan_out[c]`` shows the captured value of flip-flop n-1-k of chain c, for k from 0 to n-1. From cycle n on, the ``scan_out`` of a shorter chain shows the bits of the current load, which are not part of the unload. The last pattern is unloaded by one more load, whose bits can take any value.

Capture
~~~~~~~

The functional inputs take the pattern's values at 0 ns of the first shift cycle of its load and hold them until the capture cycle ends. The capture cycle follows the last shift cycle directly. ``scan_en`` falls at 0 ns, the functional outputs are strobed at 15 ns, and both clocks rise once at 20 ns. The next cycle is the first shift cycle of the next load, with ``scan_en`` at 1 again.

Each clock gate acts on the capture edge as in functional use. Its latch is open while the clock is low, so from 0 ns of the capture cycle it takes the functional enable that the loaded state and the held inputs give. A gate whose enable is 0 holds the capture edge back, and its flip-flops keep their loaded values. Every other flip-flop takes its functional data input.

The nine SRAM macros are not tested by the scan test, and their read data is taken as unknown. Every captured bit and functional output that depends on it is therefore given as unknown and not compared. The macros' clocks run during the test and their selects and write enables follow the chain contents, so the contents of the macros are undefined after a scan test.

Chain test
~~~~~~~~~~

The test starts with a chain test of 2L+8 shift cycles, with ``scan_en`` at 1 throughout and no capture. Every ``scan_in`` takes the sequence 0, 0, 1, 1, repeated from cycle 0. From cycle L on, ``scan_out[c]`` must show the bit that ``scan_in[c]`` took n cycles earlier, and every such bit is compared. The chain test covers the shift path, which capture can't reach because no scan data pin is selected while ``scan_en`` is 0. This includes the scan data pins, the scan enables of the flip-flops and the buffers between the flip-flops of a chain.
