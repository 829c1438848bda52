Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only the faults they could show, each with its failing case. Every fix is part of the Specification and the Interface. The status is specified while the test or run that covers a fix has not yet passed, and passed once it has.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - In the first exposure after power-up the sorter takes the median of history bytes that were never written. The residuals are noise, false flags fill the queue and the seed table, and the next exposure seeds false tracks.
     - serious
     - Fill mode. While the history is not valid the median is the current sample, so the residual is 0, nothing is flagged and the linker sees only the end.
     - ``+test=resets``, from power-up in four states with the kit's SRAM model and in two states with random macro contents
     - specified
   * - R2
     - ``trk_ready`` is held low over an exposure end. The end token meets a full queue and is dropped, so two exposures merge, predictions do not move and claims stay set. An early ``px_sof`` loses the end in the same way.
     - serious
     - Ends are held outside the candidate queue and are never dropped. Every exposure gets one end step, in order, including one whose candidates were all dropped or that was cut short.
     - ``+test=stalls``, three exposures with ``trk_ready`` low, a moving source and one dense exposure. ``+test=framing``, ``px_sof`` at beat 300.
     - specified
   * - R3
     - Candidates just behind an exposure end are gated and claimed against the old predictions and claimed mask before the end step has acted. An object faster than the gate is reported unmatched and seeded twice. Gate and claim over two stages also breaks the one-cycle rule.
     - serious
     - Gate and claim in one stage. No candidate enters it until the end step has written every slot, at a cost of two or three cycles an exposure.
     - ``+test=linker``, a fast source along row 0 first behind the end, with and without a backlog, and an assertion that gate and claim never reads a slot while an end step is pending
     - specified
   * - R4
     - A track at x = 62.0 with vx = +2.5 is predicted at 64.5, held in 6 integer bits as 0.5, and claims an object entering at the west edge. A velocity of +7.5 with a +4 residual at gain 1/4 wraps to -7.5.
     - serious
     - Signed predictions with 8 integer bits, gate differences at full width, a slot ends when its prediction leaves the window by more than the gate, saturating velocity, and bounded hypothesis and gate fields.
     - ``+test=linker``, exits at each edge at the highest speed with a new object entering the opposite edge an exposure later, an update at the velocity limit, and an assertion that no slot field wraps
     - specified
   * - R5
     - The configuration is taken at the next ``px_sof`` while the last rows and candidates of the previous exposure are still in flight. One exposure is processed with two settings, and a setting held in several registers can straddle the change.
     - serious
     - Staging registers and a commit bit. The committed set is copied at ``px_sof`` and carried with the exposure to its last candidate and its end step.
     - ``+test=registers``, commits at every cycle from 480 to 545 of an exposure. ``+test=resets``, a commit in the first cycle after ``cfg_rst_n`` is released.
     - specified
   * - R6
     - A one-cycle pixel-domain event between two ``cfg_clk`` edges is never seen by a ``cfg_clk`` status flip-flop, and a one-cycle register strobe acts on two ``clk`` edges. The pixel reset also clears counters held in the register domain.
     - serious
     - Status bits and counters in the pixel domain, held until read. Each strobe reaches the pixel domain as one ``clk`` pulse through a phase bit. Each reset clears only its own domain.
     - ``+test=registers``, events and clears on even and odd ``clk`` cycles, with coincident events. ``+test=resets``, each reset alone in mid-traffic at several offsets to the other clock.
     - specified
   * - R7
     - The far end of read channel 2 is about 4.5 mm of route from the clock pins, with met1 to met4 blocked over the macros. A ``clkbuf_16`` trunk at about 0.5 ns/mm, a clock gate and two leaf levels give 3.55 to 4.0 ns at the slow corner, against 3.5 ns.
     - serious
     - Placed trunk on a wide non-default rule with at most 2.3 ns to the farthest tap, no clock gate between the read-channel taps and the lanes, and a floorplan redesign before RTL freeze if the trial tree misses.
     - Trial clock tree on the first placed database with the clock report script, failing above 3.2 ns to the far lanes or 0.6 ns of skew (planned)
     - specified
   * - R8
     - The size table has no seed matcher or slot multiplexer. The design is about 42,000 cells at 32 slots, and the rule of coming nearest to 38,000 cells would set ``TRACKS`` from a wrong table.
     - serious
     - Size table corrected, about 220 cells a slot. If the design stays above 38,000 cells at 16 slots, the size is corrected from the synthesis report and no function is cut.
     - Per-unit cell report of the first synthesis against the size table, each unit more than 15% off explained (planned)
     - specified
   * - R9
     - A grid of sources every 4 pixels gives 256 candidates, but a list holds 128 and the seed table 16, and no outcome is stated. Candidate 129 overwrites the other list or wraps.
     - serious
     - Each limited resource keeps the first entries in raster order and counts the rest in the closing report.
     - ``+test=linker``, a grid exposure (128 listed, 128 counted, other list unchanged) and an exposure with 40 unmatched candidates (16 entered, 24 counted)
     - specified
   * - R10
     - An AXI4-Lite read on port 1 of the link store can address the word that port 0 writes in the same cycle, which the macro leaves undefined.
     - minor
     - Address compare, and the read returns the new word.
     - ``+test=registers``, a read of a slot record in the cycle its slot is rewritten
     - specified
   * - R11
     - A source centred between two pixels gives equal F at both, and a symmetric local-maximum test flags both or neither.
     - minor
     - Greater than the neighbours above and to the left, and at least equal to those below and to the right.
     - ``+test=linker``, flat-topped and two-pixel sources give one flag each
     - specified
   * - R12
     - Shifting through the reset synchroniser flip-flops resets the chains, and a ``px_valid`` gap breaks the constant flag latency.
     - minor
     - ``test_mode`` takes the synchronisers out of the reset path. A ``px_valid`` gap or an early ``px_sof`` ends the exposure as a counted framing error.
     - Scan shift simulation through every chain with the resets released (planned). ``+test=framing``.
     - specified
   * - R13
     - The macros' address and mask pins allow 0.04 ns of transition, which no cell meets at the slow corner.
     - minor
     - A strong driver beside each such pin, listed as a macro pin limit with its reason.
     - Electrical check after routing (planned)
     - specified

The reviewers also checked cases that needed no change. The half-cycle SRAM read keeps about 5 ns of slack on the typical-only macro model, the gate-and-claim loop at 64 slots closes in about 5 ns at the slow corner, and the pin counts fit their edges. Claiming the lowest gated slot can swap the tracks of two close objects, which the requirements accept.

Second reading
--------------

A second reading of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A reset of one domain alone corrupts the other. ``cfg_rst_n`` falls just before the ``clk`` edge that copies the committed set at ``px_sof``, so the exposure takes a mix of old and default fields. ``rst_n`` clears status flip-flops while ``cfg_clk`` samples them.
     - serious
     - Reset synchronisers that assert and release on a clock edge, and synchronous resets on the flip-flops that the other domain reads.
     - ``+test=resets``, and timing of the crossing paths at sign-off (planned)
     - specified
   * - S2
     - Counting exposure ends loses each exposure's configuration and drop counts. With ``trk_ready`` low for exposures 10 to 14 and a new miss limit committed before 13, the end steps of 10 to 12 use the new limit, and the closing reports cannot say which exposure dropped what.
     - serious
     - Eight exposure records holding the exposure number, configuration and counters, merged into the newest when all are in use. The merge count is in the closing report, and a status bit is set if it saturates.
     - ``+test=stalls``
     - specified
   * - S3
     - The first exposure after reset is cut short at beat 100. Fill mode ends, and most history words are left unwritten for the next exposure's medians.
     - serious
     - Fill mode lasts until an exposure delivers all 512 beats.
     - ``+test=resets``
     - specified
   * - S4
     - After a pixel-domain reset, old link-store contents read as the current lists and active tracks.
     - minor
     - ``LIST0_INFO`` and ``LIST1_INFO`` with exposure number, entry count and a valid bit, cleared by reset. The first end step after reset rewrites every slot record.
     - ``+test=registers``
     - specified
   * - S5
     - A slot record is written while the next exposure's candidates update the slot, so the record mixes two exposures.
     - minor
     - Both words of a changed record are written after the end step. An update or seeding of a slot whose record is still pending stalls until the record is written.
     - ``+test=registers``, ``+test=stalls``
     - specified
