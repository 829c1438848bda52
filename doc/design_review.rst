Design review
=============

This table answers the findings of the architecture review of the plan (the design review document, first and second reading) and the faults found here since. Every fix is part of the Specification and the Interface. The status column gives what stands now: passed once the covering test or run has passed, otherwise what remains. The testbench runs named below are the twelve runs of the sign-off bench (``+test=workload``, ``resets``, ``registers``, ``stalls``, ``framing``, ``linker``, ``overflow``, ``commits``, ``random`` with seeds 1 and 2, ``compander`` and ``throughput``), which pass at the commit that declares the RTL freeze.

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
     - ``+test=resets``, and the four-state simulation from power-up with every flip-flop and SRAM word unknown (``make xcheck``)
     - passed
   * - R2
     - ``trk_ready`` is held low over an exposure end. The end token meets a full queue and is dropped, so two exposures merge, predictions do not move and claims stay set. An early ``px_sof`` loses the end in the same way.
     - serious
     - Ends are held outside the candidate queue and are never dropped. Every exposure gets one end step, in order, including one whose candidates were all dropped or that was cut short.
     - ``+test=stalls``, three exposures and a dense one behind a stall. ``+test=framing``, early ``px_sof`` and a ``px_valid`` gap.
     - passed
   * - R3
     - Candidates just behind an exposure end are gated and claimed against the old predictions and claimed mask before the end step has acted. An object faster than the gate is reported unmatched and seeded twice. Gate and claim over two stages also breaks the one-cycle rule.
     - serious
     - Gate and claim in one stage. No candidate enters it until the end step has written every slot, at a cost of two or three cycles an exposure.
     - ``+test=linker``, a fast source along row 0 first behind every end step, and a backlog at the end of every other exposure, against the reference model
     - passed
   * - R4
     - A track at x = 62.0 with vx = +2.5 is predicted at 64.5, held in 6 integer bits as 0.5, and claims an object entering at the west edge. A velocity of +7.5 with a +4 residual at gain 1/4 wraps to -7.5.
     - serious
     - Signed predictions with 8 integer bits, gate differences at full width, a slot ends when its prediction leaves the window by more than the gate, saturating velocity, and bounded hypothesis and gate fields.
     - ``+test=linker``, exits at each edge at the highest speed with a new object entering the opposite edge an exposure later, and updates at the velocity limit with full gain
     - passed
   * - R5
     - The configuration is taken at the next ``px_sof`` while the last rows and candidates of the previous exposure are still in flight. One exposure is processed with two settings, and a setting held in several registers can straddle the change.
     - serious
     - Staging registers and a commit bit. The committed set is copied at ``px_sof`` and carried with the exposure to its last candidate and its end step.
     - ``+test=commits``, commits from cycle 480 to 545 of an exposure on both ``cfg_clk`` phases. ``+test=resets``, a register reset just before a ``px_sof`` and an access in the first cycle after it ends.
     - passed
   * - R6
     - A one-cycle pixel-domain event between two ``cfg_clk`` edges is never seen by a ``cfg_clk`` status flip-flop, and a one-cycle register strobe acts on two ``clk`` edges. The pixel reset also clears counters held in the register domain.
     - serious
     - Status bits and counters in the pixel domain, held until read. Each strobe reaches the pixel domain as one ``clk`` pulse through a phase bit. Each reset clears only its own domain.
     - ``+test=registers``, clears meeting events on both parities. ``+test=resets``, each reset alone in mid-traffic at several offsets.
     - passed
   * - R7
     - In the first floorplan, with two columns of four macros at the west, the far end of read channel 2 is about 4.5 mm of route from the clock pins, with met1 to met4 blocked over the macros. A ``clkbuf_16`` trunk at about 0.5 ns/mm, a clock gate and two leaf levels give 3.55 to 4.0 ns at the slow corner, against 3.5 ns. The trial tree on that floorplan gave 3.69 to 4.14 ns, and 3.81 to 4.01 ns at the far lanes.
     - serious
     - Floorplan redesigned before RTL freeze, with the history macros in two rows of four along the south edge and lanes 0 and 7 at the west end, 3.37 mm of route from the clock pin. Trunk of ``clkinv_16`` pairs on a double-width rule, with no clock gate between the read-channel taps and the lanes.
     - ``make clock-report`` on the trial tree, failing above 3.2 ns at the far lanes, 3.5 ns of insertion or 0.6 ns of skew. At 32 slots it gave 2.959 to 3.276 ns, 0.318 ns of skew and 2.969 to 3.050 ns at the far lanes.
     - passed at 32 slots; open at 16 slots: the trial tree gives 3.244 to 3.288 ns at the far lanes and 3.524 ns of insertion, the routed tree 3.199 to 3.583 ns with 0.384 ns of skew (run 03)
   * - R8
     - The size table has no seed matcher or slot multiplexer. The design is about 42,000 cells at 32 slots, and the rule of coming nearest to 38,000 cells would set ``TRACKS`` from a wrong table.
     - serious
     - Size table corrected, about 220 cells a slot. If the design stays above 38,000 cells at 16 slots, the size is corrected from the synthesis report and no function is cut. Synthesis gave 41,499 cells at 16 slots and 332 cells a slot, so ``TRACKS`` is 16 and the planned size is about 41,500 cells.
     - ``make units``, the per-unit cell report of the first synthesis at 16, 32 and 64 slots against the size table, each unit more than 15% off explained in the Specification, section Size
     - passed
   * - R9
     - A grid of sources every 4 pixels gives 256 candidates, but a list holds 128 and the seed table 16, and no outcome is stated. Candidate 129 overwrites the other list or wraps.
     - serious
     - Each limited resource keeps the first entries in raster order and counts the rest in the closing report.
     - ``+test=overflow``, a grid exposure (128 listed, the rest counted, other list unchanged), more seed pairs than slots, and forty unmatched candidates (16 entered, 24 counted)
     - passed
   * - R10
     - An AXI4-Lite read on port 1 of the link store can address the word that port 0 writes in the same cycle, which the macro leaves undefined.
     - minor
     - Address compare, and the read returns the new word.
     - ``+test=registers``, slot records polled while they are rewritten
     - passed
   * - R11
     - A source centred between two pixels gives equal F at both, and a symmetric local-maximum test flags both or neither.
     - minor
     - Greater than the neighbours above and to the left, and at least equal to those below and to the right.
     - ``+test=overflow``, flat-topped and two-pixel sources give one flag each
     - passed
   * - R12
     - Shifting through the reset synchroniser flip-flops resets the chains, and a ``px_valid`` gap breaks the constant flag latency.
     - minor
     - ``test_mode`` takes the synchronisers out of the reset path. A ``px_valid`` gap or an early ``px_sof`` ends the exposure as a counted framing error.
     - ``make scan-shift``, through every chain of the stitched netlist with the resets released. ``+test=framing``.
     - passed
   * - R13
     - The macros' address and mask pins allow 0.04 ns of transition, which no cell meets at the slow corner.
     - minor
     - A strong driver beside each such pin, listed as a macro pin limit with its reason.
     - A ``buf_8`` beside every address and mask pin (194 on the placed database), and the electrical check after routing
     - drivers placed, check not yet run

The architecture review also worked cases that needed no change. The half-cycle SRAM read keeps about 5 ns of slack on the typical-only macro model, the gate-and-claim loop at 64 slots closes in about 5 ns at the slow corner, and the pin counts fit their edges. Claiming the lowest gated slot can swap the tracks of two close objects, which the requirements accept.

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
     - ``+test=resets``, and timing of the crossing paths at sign-off
     - passed: the test, and the sign-off crossings and timing checks (run 03)
   * - S2
     - Counting exposure ends loses each exposure's configuration and drop counts. With ``trk_ready`` low for exposures 10 to 14 and a new miss limit committed before 13, the end steps of 10 to 12 use the new limit, and the closing reports cannot say which exposure dropped what.
     - serious
     - Eight exposure records holding the exposure number, configuration and counters, merged into the newest when all are in use. The merge count is in the closing report, and a status bit is set if it saturates.
     - ``+test=stalls``, a new miss limit committed behind a stall, and a stall long enough to merge ends
     - passed
   * - S3
     - The first exposure after reset is cut short at beat 100. Fill mode ends, and most history words are left unwritten for the next exposure's medians.
     - serious
     - Fill mode lasts until an exposure delivers all 512 beats.
     - ``+test=resets``, a fill cut short
     - passed
   * - S4
     - After a pixel-domain reset, old link-store contents read as the current lists and active tracks.
     - minor
     - ``LIST0_INFO`` and ``LIST1_INFO`` with exposure number, entry count and a valid bit, cleared by reset. The first end step after reset rewrites every slot record.
     - ``+test=registers``, records after a pixel reset
     - passed
   * - S5
     - A slot record is written while the next exposure's candidates update the slot, so the record mixes two exposures.
     - minor
     - Both words of a changed record are written after the end step, from a copy of the slot taken at the end step (first as a stall of the update, later replaced by the record shadow, see L2).
     - ``+test=registers``, every poll of a record shows the old or the new record and never the old after the new. ``+test=stalls``.
     - passed

Later findings
--------------

Two more faults were found after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - The coefficient and threshold set table was written through a variable part-select. The mutation flow's front end read it as a negative-base select and simulated it as a shift, so every run saw zero coefficients.
     - minor
     - Each table entry is written with a constant index.
     - The mutation check on the RTL
     - fixed
   * - L2
     - The linker stopped taking candidates while it rewrote the slot records after an end step. A dense exposure after an end step that changed 16 records kept 31 of its 256 candidates.
     - serious (throughput)
     - The end step copies each changed slot into a record shadow, and the records are written from the shadow in cycles without a list write while the linker goes on taking candidates.
     - ``+test=throughput``: a dense burst right after an end step that changes 16 records, against the reference model
     - passed

Closure findings
----------------

The closure of the 80 MHz database found these faults in the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - The routed tree reached 3.583 ns against the 3.5 ns limit (run 03). The clock port drove five trunk inverters and took 0.43 ns, and a balance delay cell of 0.56 ns took the small clock gates' tap 0.18 ns past the latest tap, after which the routed balance delayed four more taps to match it.
     - serious
     - One inverter on the clock pin feeds every trunk. A delay cell that takes a branch past the balance target is removed again, and the tree stage balances the taps to 0.2 ns short of the latest, leaving the rest to the routed balance on extracted wires.
     - ``make clock-report-routed`` and ``make clock-report``, run 04: 2.889 to 3.303 ns routed, far lanes 3.161 ns on the trial tree
     - passed
   * - C2
     - Hold at the fast corner missed by 0.6 ps in run 03a. The repair target of 0.15 ns lost up to 0.145 ns to routing, extraction and the routed tap balance, and sign-off read 6 to 9 ps below the flow's routed figure in both modes.
     - serious
     - Hold repair target raised to 0.20 ns, which keeps at least 0.05 ns at sign-off on the losses seen in runs 03a and 03.
     - Sign-off ``slack`` in both modes, run 04
     - passed
   * - C3
     - Two mutants of the sign-off draw survived every bench run: the clock inverted at the cell of slot 2's velocity gate, and the IDLE case match inverted in the load of ``miss_limit``.
     - minor
     - None in the design. With ``scan_en`` at 0 neither changes a value that the design reads: the first writes the velocity half a cycle early in a cycle in which no reader samples it, and the second differs only in the first cycle of ``RUN``, where the miss limit is not read.
     - Proof ``tests/formal/mutants.sby`` by k-induction (``make prove-mutants``), with a failing case for an inverted ``head_held`` (``make prove-mutants-cases``)
     - proved
   * - C4
     - ``make signoff`` compared the last line of the sign-off log exactly with "SIGNOFF PASS", but the line goes on with the design's name and counts, so a passing run was reported as failed.
     - minor
     - The verdict is matched as a prefix, and ``make signoff`` runs the ECO revision's sign-off too.
     - ``make signoff`` from a clean checkout (run 05)
     - passed
   * - C5
     - The router's own extraction gave worst slacks up to 0.21 ns away from sign-off's parasitics, and the old hand-off SDC named the slow library in ``set_driving_cell``, which stops at the other corners.
     - serious (hand-off)
     - The hand-off SPEF and SDC are written, and read back, by OpenROAD with the kit's via resistances, which gives sign-off's figures. The hand-off SDC names only ports and leaf pins.
     - ``make views-check``: worst slacks within 0.1 ps of sign-off at every corner and mode, for both revisions; case ``pixel_budget`` fails
     - passed
   * - C6
     - The GDS carried the time of writing in its headers, so two builds of one layout differed, and the views' manifest could not be reproduced.
     - minor
     - The GDS is written without time stamps.
     - Two builds of run 04 give one SHA-256 (``f53e56fb...``)
     - passed

Speed grade review
------------------

The plan of the 90 MHz speed grade was read against the requirements, the released database and its records before the work began. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The 83.3 MHz configuration asked sign-off's ``frozen`` check to compare a layout with itself, since round 1 changed no cell, so that revision could not pass a release run without changing its layout.
     - serious
     - No ``[frozen]`` table and no change-budget goal while no round of the revision changes a cell. Both release runs pass before the speed grade starts.
     - ``signoff run --release`` of ``signoff/tdp.toml`` and ``signoff/tdp_eco.toml`` (release 1.0.1)
     - passed
   * - G2
     - A second round file in the ECO folder would chain onto round 1 in the same build folder, so the 83.3 MHz DEF, GDS and views would become the 90 MHz layout.
     - serious
     - The 90 MHz revision is a chain of its own (``eco/r90``, ``build/eco90``, its constraints, ``design.json``, configuration and views), starting from run 04. The ECO targets take the revision as ``ECO_REVISION``.
     - ``make eco`` of the 83.3 MHz revision into an empty folder after the change: DEF and GDS the same byte for byte (``runs/eco90_rounds.rst``)
     - passed
   * - G3a
     - A round reroutes around its new cells, and the router moves part of the long ``cfg_clk`` trunk, which holds 3.465 ns of insertion against 3.5 ns and the tightest hold. ``dont_touch`` and fixed wiring do not stop it.
     - serious
     - Every wire but those of the changed nets (and of their near neighbours on li1 to met2, clock nets never among them) is held as special wiring while the changed nets are routed, then the routed nets are spliced back. The frozen-database check compares the wiring of all 1,354 clock nets with run 04's and fails the round on any difference.
     - ``make eco-frozen-check`` in every round, and its case ``clock_wire_moved`` (``make eco-frozen-check-cases``)
     - passed
   * - G3b
     - The flow's extraction reads the ``cfg_clk`` trunk about 0.16 ns light and long logic paths about 0.2 ns slow, so a round judged on it misreads insertion delay, hold at ff and setup.
     - serious
     - A round starts from sign-off's parasitics where a sign-off run judged its start DEF (matched by SHA-256), and is judged on the parasitics of its own sign-off run: insertion delay and skew at every corner, hold at ff, setup by path class.
     - ``make eco-clock-corners`` and ``make eco-path-classes`` with ``ECO_REVISION=r90``; round table in ``runs/eco90_rounds.rst``
     - passed
   * - G4
     - The round table's proof column was filled from the equivalence job of CI's placed netlist, which no round touches, so a round would be recorded as proved without a proof.
     - serious
     - Each round proves its own routed netlist against the frozen RTL, as a stage of the round.
     - ``build/eco90/roundN/eqcheck``; proof line in each row of the round table
     - passed
   * - G5
     - On a miss after three attempts the plan withheld the views and notes with no end state, which would stall the release.
     - serious
     - On a miss, the best round's views and notes are made and marked as not signed off, the miss is listed with its figure and cause, and the release says so.
     - Not needed: round 1 meets 11.1 ns
     - not exercised

Functional ECO review
---------------------

The plan of revision B, the border-ring rule as a functional ECO, was read against the requirements, the released project and its records before the work began. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - A bench case that expects a candidate in column 1 beside a brighter ring pixel contradicts the rule: with c 16 and e 8, residuals A at (1,y) and B > A at (0,y) give F(0,y) = 16B + 8A above F(1,y), so (1,y) is suppressed and (0,y), on the ring, is not a candidate.
     - serious
     - Each border case states its outcome: a dimmer ring neighbour gives one candidate, a brighter one none, an equal one follows the tie rule (none on the west and north sides, one on the east and south sides).
     - The border cases of revision B's testbench pass on revision B's RTL and fail on revision A's (``make revb-bench-on-a``, ``runs/revb_rounds.rst``)
     - passed
   * - H2
     - Revision B's testbench and model are patches outside the locked files, so a patch that drops a check or changes the peak rule beyond the request would still pass the lock and sign-off.
     - serious
     - The testbench and model patches are written from the changed Interface, apart from the RTL patch. The model patch changes only the candidate rule and its self-test, and the testbench patch removes no check.
     - The removed lines of both patches are listed and explained in ``runs/revb_rounds.rst``; the new cases fail on revision A's RTL
     - passed
   * - H3
     - The released route stage also reroutes nets with wires near changed cells (160 for one resized cell of the 90 MHz round), so a frozen check that allows only the patch's nets fails on them.
     - serious
     - The edit stage writes, before routing, the list of what may change: changed cells, reconnected pins, changed nets, the access nets that the route stage then frees, and removed nets. The frozen-database check fails on any cell or net that differs from the start outside the list.
     - ``make eco-frozen-check`` of every round, and its case ``cell_outside_list``
     - passed
   * - H4
     - The function changes while ``ID`` still reads 0x54445001, so host software cannot tell whether ring pixels can be candidates.
     - serious
     - ``ID`` is 0x54445002, a constant with no new flip-flop. Its read path lies beside the block's tightest hold and is timed at ff on sign-off's parasitics.
     - ``ID`` reads in the testbench; revision B's sign-off runs at 12.5, 12.0 and 11.1 ns (SIGNOFF PASS): hold at ff at least +0.072 ns on every path, ``read_data[21]`` the worst as in the start, and at least +0.212 ns into the patch's endpoints, ``ID`` bits 0 and 1 among them (``make revb-path-classes``); the proof against revision A fails at ``read_data[0]`` and ``[1]`` (``make revb-proof-against-a``)
     - passed
   * - H5
     - The edit stage holds every clock sink, and the flag-mask registers' D nets run from one held flip-flop to another, so a gate can't be connected there and the round stops.
     - serious
     - The patch lifts the hold on those registers alone, moves only their D pins and holds them again. The frozen check lists the reconnected pins and shows their cells' type, place, clock and scan pins unchanged. The 83.3 MHz and 90 MHz rounds rebuild their DEFs byte for byte with the changed scripts.
     - ``make eco-frozen-check ECO_REVISION=revb``; rounds of ``r83`` and ``r90`` run again
     - passed

Tapeout base review
-------------------

The plan of revision C, the tapeout base with spare cells, a metal-programmable version field, the removal of revision B's dead cells and stuck-at test patterns, was read against the requirements, the released project and its records before the work began. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - J1
     - Every flip-flop is a scan flip-flop, so the faults on the scan-data and scan-enable pins never show in a capture pattern. Graded on capture alone, fault coverage stops near 91 %, or a SAT step on a capture-only model calls these faults redundant and inflates test coverage.
     - serious
     - The pattern set starts with a chain test graded by simulating the shift, and its detections form a class of their own. No fault is called redundant on a model that leaves the shift out.
     - The chain-test class of ``make patterns`` and its replay; the replay with a planted scan-data fault fails the chain test (``make patterns-replay-cases``, ``runs/revc_patterns.rst``)
     - passed
   * - J2
     - Sign-off's frozen check counts an added flip-flop against ``clock_tree`` and a removed cell against ``placement``, so every grade fails ``frozen`` on the spare flip-flops unless they are named.
     - serious
     - The spare flip-flops (``spare_f*_flop_*``, clock pin on a tie cell and on no clock net) and the three removed cells stand under ``except`` with their reason. ``make eco-frozen-check ECO_REVISION=revc`` still compares the wiring of every clock net with revision B's.
     - ``frozen`` in the three sign-off runs; ``make eco-frozen-check ECO_REVISION=revc``
     - passed
   * - J3
     - Revision B's latest ``cfg_clk`` arrival is 3.477 ns at ss against 3.5 ns, its 22 cells moved it 12 ps without touching a clock wire, and the released route drops the clock rule's blockages round changed cells and covers no adjacent layer. Revision C adds about thirty times as many cells.
     - serious
     - Spares, ties and version cells stand at least 1 um from clock wires on li1 to met2 and 2 um from wires of the non-default rule. New wires are blocked over and under clock wires within 10 to 20 um of the new cells, and each attempt's clock at three corners and the hold path ``u_regs.store_data[21]`` to ``u_regs.read_data[21]`` at ff are judged on sign-off's parasitics before sign-off.
     - ``make revc-judge`` and ``make revb-judge`` (``runs/revc_rounds.rst``); ``clocks`` and ``slack`` in sign-off
     - passed
   * - J4
     - Revision B's bit 0 gate bypasses the read multiplexer's last ``nand4`` and its buffer. Removing ``rebuffer5312`` and ``antload30`` alone leaves that ``nand4`` (``u_regs._0857_``) driving nothing.
     - serious
     - The whole chain is removed, each cell named under ``except``, and the round reports every cell outside the spares that drives no load against a list of reasons.
     - ``make no-load``; the round's complete proof against revision B's RTL
     - passed
   * - J5
     - Reaching every logic cell within 150 um takes about 76 clusters, which 500 to 700 spare cells can't fill with the whole mix of twelve types, and "within 150 um of a cluster" says nothing about how far the needed type is.
     - serious
     - Small clusters (inverters, NAND2, NOR2, tie) within 150 um of every logic cell and full clusters within 300 um, placed for reach first, with the write channels and column strips as regions, the worst distance measured for each type, and a budget of 2 %.
     - ``make spare-reach`` and its failing case with a cluster taken out (``make spare-reach-case``)
     - passed

Metal-only change review
------------------------

The plan of revision D, a sticky pixel-reset event made on revision C's routed database with its spare and tie cells alone, was read against the requirements, the released project (register file RTL, reset synchroniser, ECO edit, route and frozen-check scripts, pattern generator) and its records before the work began. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - K1
     - The reset synchroniser asserts on a ``clk`` edge, so a one-cycle ``rst_n`` pulse gives a one-cycle pixel-domain reset that a ``cfg_clk`` flip-flop sampling ``STATUS`` bit 8 misses at one phase.
     - serious
     - The set term is the synchronised reset or its one-cycle copy on an ungated ``clk`` leaf, so it spans a ``cfg_clk`` edge. The Interface states the power-up case exactly.
     - Revision D's testbench places the one-cycle reset at both phases of ``clk`` against ``cfg_clk`` (``+reset_event``), passes on revision D's RTL with coverage and mutants in the ``--record`` runs, and fails on revision C's RTL (``make revd-bench-on-c``)
     - passed
   * - K2
     - The released edit stage holds every clock net, reroutes a net whose pins change whole, and the frozen check compares every clock net's wiring, so a spare flip-flop cannot join a clock net.
     - serious
     - The edit stage lifts dont_touch on the named clock nets alone and lists each added sink. The route keeps the net's wires and draws only the branch to the new sink. The frozen check passes such a net only if every start segment is kept and its pins differ by the listed sinks.
     - ``make revd-frozen-check`` and its case with one start segment of such a net dropped (``make revd-frozen-check-cases``)
     - passed
   * - K3
     - The released route uses met1 to met4, reroutes changed nets whole and frees 897 neighbours for 162 changed nets in revision C, so ``via3`` and ``met4`` would change on nets that the change never names.
     - serious
     - Top layer ``met3``, branches alone on nets that gain or lose a pin, and no neighbour freed. A per-layer XOR of the GDS gives the masks that change.
     - ``make revd-masks`` and its case with one cell moved; ``frozen`` with ``layers`` in the three sign-off runs
     - passed
   * - K4
     - The pattern generator drops every ``spare_*`` cell and stops on a flip-flop on no chain, so the used spares would leave their nets undriven and uncounted.
     - serious
     - The generator models the used spares from the spare map and takes a flip-flop on no chain as unknown. Revision C's pattern set comes out byte for byte.
     - ``make revd-patterns`` with its replay and both planted faults, and revision C's set rebuilt
     - passed
   * - K5
     - The released edit stage removes all fill before refilling it, and ``version_tie_0`` is dont_touch, so switching off the refill fails ``base_layers`` and the move of bit 0's net is refused.
     - serious
     - This change removes and places no fill, and the version tie is released with the used spares.
     - ``frozen`` with ``base_layers`` in the three sign-off runs, ``make revd-frozen-check`` with every cell and fill held, and the version table reading 0x3
     - passed

Review of revision D as released
--------------------------------

Revision D, as releases 1.4 to 1.4.2 deliver it, was read against the requirements, the Interface, its run record and the README after its release. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - Revision D's three new registers stand on no scan chain, where the Interface (section Scan) says that every flip-flop is on one. Faults that only they could show are counted as untestable, and test coverage is 95.30 %.
     - serious
     - Every new register of revision E is on a scan chain, two on chain 7 and one on chain 3.
     - The chain lengths, ``make reve-scan-shift``, and ``make reve-patterns`` with no flip-flop taken as unknown for being off a chain
     - passed: chains 3 and 7 hold the three new registers (1,680 and 310), the scan shift passes through all eight chains, and the patterns take no flip-flop as unknown (12,065 on the chains)
   * - M2
     - Revision C's spare flip-flops have their clock on the tie and stand on no chain. A metal-only change that needs a register must therefore branch a clock net, which cost 29 ps on ``cfg_clk`` in revision D, and gives up full scan.
     - serious
     - The new spare flip-flops beside the register file (cluster ``spare_f31``) are clocked and stitched into chain 7 where the clock limits allow. The spare map has a third state for a spare flip-flop that is clocked and stitched but unused.
     - The clock per sink (``make reve-clock-sinks``), the spare map and its cases (``make reve-spare-cases``) and the patterns (``make reve-patterns``)
     - partly: the third state is read and checked, on a small layout of the project's own, but the new spare flip-flops stay on their tie, since clocked from the leaf they put ``cfg_clk``'s latest arrival at 3.525 ns (figure recorded)
   * - M3
     - Releases 1.4 to 1.4.2 say that the checkout ships revision D, which is not signed off, and the README's table of releases names those releases by commit message alone.
     - serious (release)
     - Release 1.5 names revision D as withdrawn and gives the commit hash of each release.
     - The README of release 1.5
     - passed: the README of release 1.5
   * - M4
     - Revision D's run record says that no choice of spare and clock net keeps the insertion-delay limit. The register tap, 53 um away and arriving at 2.735 ns, was ruled out for skew. A delay stage of spare inverters or a buffer ahead of the new registers was not weighed for timing, since the plan allowed no clock-tree change beyond the used flip-flops, and no attempt tried one. The claim therefore goes further than the attempts.
     - minor
     - The record and the README say that such a delay stage was not tried, instead of saying that nothing would serve.
     - Revision D's run record, section Findings for the base layers, and the README
     - passed: revision D's run record and the README

Review of the all-layer change plan (revision E)
------------------------------------------------

The plan of revision E, revision D's pixel-reset event made on revision C's routed database by an all-layer change with new cells beside the logic, every new register on a scan chain, ``ID`` 0x54445004 and spare cells added near the register file, was read against the requirements, the released project (ECO edit, route and frozen-check scripts, revision D's branch routing and proofs, the pattern generator and the chain lengths) and the round records of revisions B, C and D before the work began. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - The edit stage of revisions B and C marks every clock net dont_touch, removes the wiring of each net whose pins change and routes it whole, and writes no sink entries. Its frozen check therefore fails a clock net that gains a new register, or the reroute moves every sink on that net. Revision D's branch routing assumes that no cell moves, so the two flows cannot simply run one after the other.
     - serious
     - The edit stage releases only the named clock nets, leaves them out of the rerouted nets and writes a sink entry for each new sink. Only the branch to the new sink is routed. The earlier rounds still rebuild byte for byte.
     - ``make eco-frozen-check ECO_REVISION=reve`` with the cases of a cut start segment and an unlisted sink, and ``make reve-clock-sinks`` against revision C
     - passed: the frozen-database check of revision E with its cases, and the clock per sink against revision C
   * - N2
     - The register file's ungated ``cfg_clk`` leaves arrive at 3.469 to 3.478 ns against 3.5 ns. The plan put the new registers, clocked spare flip-flops, three clusters and the change's gates in that area, and revision B's edit and route stages route without the clock cover (revision B moved the latest ``cfg_clk`` sink by 12 ps with no clock wire changed).
     - serious
     - Each new cell and wire keeps revision C's clearance from the clock wires and its cover over and under them. The function's registers take the clock first. The spare flip-flops are clocked only if the limits still hold, and otherwise stay tied with the figure recorded.
     - ``make reve-clock-sinks`` on the parasitics of each attempt's judging run at 11.1 ns
     - passed: ``cfg_clk``'s latest arrival 3.497 ns in attempt 3, after attempts 1 and 2 missed (3.525 and 3.517 ns)
   * - N3
     - The equivalence checker stops at its first witness. Revision D's proof against revision C failed at ``read_data[0]`` alone, and ``irq`` and read data bit 6 showed up only in a second proof with the version tie moved. One proof cannot show that the change differs at the named points and nowhere else.
     - serious
     - Two proofs, one with the version ties as they stand and one with them moved, each with its list of expected points and with the new registers of the RTL without partner.
     - ``make reve-proof-against-c`` with both lists
     - passed in the development build: the fourth proof, with the listed points cut on both sides, compares all 865 other points with none undecided (row P1)
   * - N4
     - Taking revision D out of ``make signoff`` leaves no target that rebuilds it, since the target for one revision builds only the chain beneath it, while every released layout must rebuild byte for byte.
     - serious
     - ``make signoff`` keeps building revision D with its own checks and the comparison of its SHA-256 sums. Only its sign-off runs, which stay open on its pending rows, move to a target of their own.
     - The log of the clean-checkout run or of ``make signoff``, with revision D's recorded SHA-256 sums
     - open in part: ``make signoff`` runs ``make revd-checks``, but ``make signoff`` was not run as a whole, and the clean-checkout run of revision E (run 09) does not build revision D
   * - N5
     - The plan's reason for a new ``ID``, that no two mask sets read the same value, is false. Revisions B and C both read 0x54445002 by design, and the three speed grades of revision A share 0x54445001.
     - serious
     - ``ID`` is 0x54445004 because revision D's netlist, views and pattern set read 0x54445003. Firmware finds bit 6 wherever ``ID`` reads 0x54445003 or above.
     - The ``ID`` row of the Interface and the register tables of the Integration notes, against the README's list of revisions
     - passed

The reading also raised smaller points, which the plan takes up. The spare map needs a third state for a spare flip-flop that is clocked and stitched but unused, which the reach counts as available and the pattern generator models without stopping. Chain 6 already holds 1,680 flip-flops, so the pixel-domain register goes on a chain of 1,679. A clock net that gains a sink must meet the clock-slew limit of 150 ps at the typical corner, and the new links of the chains are checked for hold in shift mode at the fast corner. The version ties are dont_touch in the database and must be released before their nets move. No sign-off run shares the machine with the patterns or their replay. The clean-checkout run of revision E is numbered run 09, since run r08 exists.

Review of the repair plan (revision F)
--------------------------------------

The plan of revision F, revision E's function with the history read of two short exposures in a row and the count of ``TRACKS`` across an end step repaired in the RTL, made on revision E's routed database by an all-layer change with ``ID`` 0x54445005, was read against the requirements, the documents, revision E's RTL and netlist and the planned edit script while its first layout attempt was routed. The reading simulated revision E's and revision F's RTL over runs of one- to four-beat exposures, gaps in ``px_valid``, beats before the first ``px_sof``, fill mode and its end, and pixel resets, with a macro model that returns X on a read of the word being written: revision F showed no collision and no wrong history word, and revision E about 1,000 collisions with their wrong words. These rows answer its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - Several new cells drive nets beyond the constraints' 1.0 ns slew: the decode of state ``CHECK`` drives the seven count multiplexers 257 um apart from a ``nor3b_1``, one ``mux2_8`` and one ``buf_8`` each drive 16 pins from x = 756 to 2,964 um, ``slot_valid[2]`` gets a 609 um branch, ``read_replace`` (``sdfrtp_1``) drives up to 450 um to its buffer, and the state registers' outputs get branches of about 380 um. Attempt 1's routed layout had 13 nets over 1.0 ns at ss_100C_1v60, worst 4.41 ns on the decode.
     - serious
     - The decode is the existing one that enables the slots' shadow gates, buffered beside the count. The collision index comes from one multiplexer for each half of the lanes, and the write enable from a buffer beside ``slot_valid[2]`` through one buffer for each half. ``read_replace`` is an ``sdfrtp_4``, and a sorter register more than 200 um from its capture flop reaches the multiplexer through a buffer.
     - ``make revf-net-slews`` on the judging run's parasitics, and the electrical check of each sign-off run
     - passed: 0 of 933 changed nets over 1.0 ns in the layout that is signed off (worst 0.905 ns), electrical passing in the three ``--record`` runs
   * - V2
     - Lanes 2 to 5 put their new registers on chain 6, which already holds 1,680 flip-flops, so the longest chain, the load length and every pattern grow by 8 shift cycles, which the plan did not state.
     - minor
     - Kept, since the scan order is frozen and the stitching beside each read enable keeps every new link short. The chains and the longer test time are stated in the Specification, section Revision F, and the Integration notes.
     - ``make revf-scan-shift`` and the pattern report of ``make revf-patterns``
     - passed: the scan shift through all eight chains, longest 1,688, and 256.7 ms of test against revision E's 244.4 ms
   * - V3
     - The plan text gave ``version_tie_0`` as moved from low to high. In revision E it drives high into an inverting gate, so bit 0 reads 0, and 0x5 needs it moved from high to low.
     - minor
     - The edit moves it from ``HI`` to ``LO`` and stops if revision E does not drive it high.
     - The spare map's version table with 0x5 expected
     - passed: ``ID`` bits 3:0 read 0x5 (``make revf-spare-map``)

The first layout attempt also showed two faults of its own. New wires from the state registers to the decode passed over ``cfg_clk``'s register tap and moved the latest ``cfg_clk`` sink from 3.497 to 3.501 ns on sign-off's parasitics, so the decode is taken from the existing net. With its version term constant, read data bit 0's gate is a NAND4 whose one net crosses about 240 um to the flip-flop, which missed 11.1 ns by 34 ps, so a buffer beside the gate drives that net.

Review of the compact derivative plan (tdps)
--------------------------------------------

The plan of the compact derivative ``tdps``, revision E's function laid out from RTL at 65 % utilization with a new macro arrangement, power grid, clock trunks, spares designed in, full scan, patterns, views and three sign-off configurations, was read against the requirements, the derivative's limits and the released project (floorplan check and settings, stage stamps, grid script, scan and four-state targets, the one-revision sign-off target, the scan sections of the Interface and the integration notes, and revision E's run 09). The P rows are findings on the released project that the plan takes up.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - Revision E's proof against revision C leaves 33,309 points undecided, because the checker stops after its witnesses, and the three variants tried all kept the differing points in the compare.
     - serious
     - A fourth proof with the data inputs of the listed registers cut to free inputs in copies of both designs, so that it has no witness to stop at, and the listed points are compared nowhere else.
     - ``make reve-proof-against-c`` and ``make reve-proof-against-c-cases``
     - passed in the development build: the cut proof compares all 865 other points with none undecided, and fails on its two cases; not yet run from a clean checkout
   * - P2
     - The README's first section lists the files changed between every two releases in one paragraph of about 1,800 words, so a reader taking over the block cannot find quickly what ships, from which commit, and how to rebuild and sign it off.
     - minor
     - The README keeps its opening, then gives the shipped parts with their hashes, sign-off commits and clean-checkout runs, and how to rebuild each. The per-release file lists move to the Release history document.
     - The README tried as a new user would, with ``make -n`` on the targets it names
     - passed: the README restructured and tried with ``make -n`` on the targets it names
   * - P3
     - ``make signoff`` as a whole is estimated at 7 to 9 hours and was not run since release 1.1, and run 09 left the corrected ``reve-clock-sinks`` unrun from a clean checkout.
     - serious
     - ``make signoff`` is split into parts that each take at most six hours on the 15-core machine, and the README gives for each the clean-checkout run that timed it, or says that none did.
     - Runs 10 and 11
     - open: ``make signoff`` is split into six parts with estimated times, but runs 10 and 11 were not made, so no part is timed
   * - P4
     - Revision E's change picture prints labels over each other (the two version ties' names, ``pixel_reset_delayed_n`` over the new full cluster's names).
     - minor
     - Each label column is placed clear of every other label and changed cell.
     - The change pictures of revisions D and E
     - passed: both change pictures made again and looked at
   * - Q1
     - A cap of 1,680 flip-flops a chain leaves five places for pixel-domain spare flip-flops, since revision E's 11,755 pixel flip-flops fill seven chains of 1,680 but for five, while the derivative's reach needs about 30 spare flip-flops, nearly all in the pixel domain.
     - serious
     - The seven pixel chains hold the pixel flip-flops and the pixel-domain spare flip-flops, balanced within two, and the new lengths, chain test and test time are stated.
     - ``make tdps-scan-shift``, the Interface's chain lengths, the patterns' chain test
     - open in part: the routed layout holds 7 chains of 1,687 with 54 spare flip-flops and chain 7 of 314, stated in the Integration notes; ``make tdps-scan-shift`` and the patterns' chain test not yet run on it
   * - Q2
     - One clean-checkout run of the derivative's target and revision E's own checks would take about 8.5 to 9.5 hours, since run 09 alone took 325 minutes, and the one-revision target rebuilds neither the 83.3 MHz round nor revision D.
     - serious
     - Run 10 is the derivative's target alone, and run 11 the part of ``make signoff`` that rebuilds revisions A to E with the 83.3 MHz round, revision D's checks and the corrected ``reve-clock-sinks``.
     - Runs 10 and 11, timed
     - open: runs 10 and 11 not made
   * - Q3
     - The floorplan check reads only the released settings, whose 45 % target cannot be overridden, and checks the released orientations, channel widths and link-store place, so any derivative floorplan fails it, and CI covers only ``tdp``.
     - serious
     - The derivative gets its own check settings with failing cases of its own, the released check and its cases stay as they are, and CI covers ``tdps`` through global placement with its time measured.
     - ``make tdps-floorplan-check-cases``, CI's log and time
     - passed: ``make tdps-floorplan-check-cases`` fails all nine cases with their own messages, the released check's output is unchanged, and CI runs ``make tdps-ci``
   * - Q4
     - The stage stamps hash the stage scripts and the released settings but not the build folder, and the scan and four-state results are kept under the netlist's file name, so one arrangement could take another's database and one ``final.v``'s scan-shift pass could stand for another's.
     - serious
     - Each arrangement builds in a folder of its own whose stamps hash the derivative's settings, the arrangement and the folder, and the derivative's scan and four-state results are kept in its own folder.
     - The arrangement record's figures from separate folders, ``make tdps-scan-shift``
     - passed in part: arrangements A and B built in folders of their own with their own stamps; the derivative's scan and four-state targets keep their results under its own folder but were not run to the end
   * - Q5
     - A macro turned R90 lays its met4 supply bars parallel to the horizontal met5 straps, so the released grid stage leaves it unconnected, and its met4 pin stubs stand across met4's direction. Neither shows at global route.
     - serious
     - A turned arrangement gets its supply connection designed and a detailed-route pin-access trial round one macro before its figures are compared.
     - The grid check and the pin-access trial in the arrangement record
     - not applicable this round: no arrangement with turned macros was judged

The Specification's section Compact derivative was then read on its own against the requirements and the derivative's limits, with the kit's views, by a reviewer who had no part in it. The findings were fixed in the section before the arrangements were judged.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - The section gave no clock insertion budget. Plan A's farthest lane flip-flops lie about 4.4 mm of route from the clock pins, which at 0.39 to 0.42 ns/mm of trunk, about 1.5 ns below the tap and the 5 % derate comes to 3.35 to 3.50 ns against the 3.35 ns that keeps 150 ps in hand.
     - serious
     - The section gives the budget for both plans, and a trial is accepted only if its routed clock on sign-off's parasitics stays within 3.35 ns.
     - The clock at three corners on sign-off's parasitics of the chosen arrangement
     - passed: 2.761 to 3.302 ns over both clocks at ss_100C_1v60 on the parasitics of the 11.1 ns ``--record`` run, 198 ps inside 3.5 ns
   * - T2
     - The trunk plan named taps over the read channels and the east region only, while the macros' write clocks (``clk0``) sit on their west edges beside the write channels, about 4.3 mm from the clock pins in both plans. The section also had plan A's write channel at the south edge the wrong way round.
     - minor
     - The write clocks hang on the tap of the nearest read channel's column and are listed in the trial report, and the text is corrected.
     - The trial report's ``clk0`` column for each arrangement
     - passed: the write clocks are listed in the trial tree's reports and the judged clock report
   * - T3
     - The section put ``addr1[1:0]`` with the read port on the top edge, while ``addr1[6:2]`` and ``csb1`` are on the right edge and ``addr1[8:7]`` on the bottom edge, so most read-address drivers stand in the gaps and write channels.
     - minor
     - The section gives the pins as the macro's view has them, as in section History cluster.
     - The floorplan check's pin sides, and detailed routing without pin-access faults
     - passed: the section corrected; the routed layout has no router violation and LVS passes
   * - T4
     - The met5 straps were sized for an even load, while the logic lies only in the channels and the east region. A 3.2 um strap over a channel at 108.8 um carries about 10.6 mA and drops 32 mV, and 4.8 um straps at that pitch still drop 21.5 mV, over the 20 mV held for the uniform figure.
     - serious
     - met5 straps 4.8 um wide at 54.4 um for each net, with the drop derived per band, at most 15.1 mV in the band of a read channel that holds five lanes.
     - Sign-off's IR drop with the workload's activity
     - passed: static IR drop 0.51 % on VDD and 0.46 % on VSS at 11.1 ns
   * - T5
     - A write channel's met1 rails are fed from the met4 straps of the column gaps 743 um apart and drop about 9 mV at the densest logic, over the lower levels' 8 mV share.
     - minor
     - At 54.4 um every channel has a met5 strap of each net, so its own met4 straps join met5 and the rails are fed every 54.28 um.
     - Sign-off's IR drop
     - passed: as T4
   * - T6
     - Taps, pin drivers and spare cells take about 0.9 points of utilization before any repair, leaving about 0.6 points to the 1.5-point band.
     - minor
     - The core is sized at 65 % as specified, and utilization at placement is measured with the spares in place.
     - The placement report and the floorplan check
     - passed: 66.11 % at placement with the spares in place
   * - T7
     - With the rows' orientation, the link store's write clock, controls and address face the column gap to the west, about 690 um from the linker.
     - minor
     - The link store is turned MY in plan B and R180 in plan A, which brings its write pins within about 100 um of the east region and keeps its read data on its row's read channel.
     - The arrangement trials' worst paths into the link store
     - passed: no path into the link store among the worst ends at global route or sign-off
