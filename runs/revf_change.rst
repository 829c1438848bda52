Revision F: history read and track count repairs
================================================

Revision F repairs two defects of revision E's RTL that the ports show, and is made as one all-layer round on revision E's routed database (Specification, section Revision F). The defects were found in RTL simulation at the ports and at the macro pins:

* After an exposure of one or two beats followed at once by the next, port 1 of every history macro read word 0 (and then word 1) on the edge at which port 0 wrote it. The macro leaves such a read undefined, and the forwarding replaced only the byte being written. With the read data of that one cycle altered in simulation, exposure n+1's candidate at x = 3, y = 1 was reported with F = 2928 instead of 2064.
* ``TRACKS`` bits 6:0 read 4 once in a stream of reads across an end step in which one track left the window and one became active, where 3 holds before and after.

The development build of this session rebuilt revision E's database from committed files first (run 04's layout, run 04's parasitics by an extraction and LVS run, the 90 MHz, revision B and revision C rounds and revision E's round, 38 minutes in all), with revision E's DEF and GDS as recorded (``make reve-recorded``).

Tests
-----

Revision F's bench patch adds two directed tests, written from the Interface and the Specification apart from the RTL. ``history_collision`` runs the two inputs above (two-beat and one-beat exposure, then a whole one) after fill, and fails a run on any history macro that reads and writes one word at one edge. The bench carries its own model of the kit's macro, since sign-off's design check refuses a ``bind`` in a testbench, and the model returns X for such a read, so the reference model's comparison of exposure n+1's candidates also catches a wrong word. ``tracks_step`` builds the scene of three tracks and a new pair, reads ``TRACKS`` back to back from before the end step until after it in six passes at both phases of ``cfg_clk`` and both pixel phases, and checks every read and the closing reports for 3 tracks. Both run inside two of revision E's existing runs (``+test=framing +history_collision`` and ``+test=linker +tracks_step``), since sign-off takes twelve runs at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision E's RTL (``make revf-bench-on-e``)
     - Revision F's RTL
   * - ``history_collision``
     - BENCH FAIL: ``g_lane[0]``'s history macro reads word 0 on port 1 at the edge that port 0 writes it (cycle 1616)
     - pass
   * - ``tracks_step``
     - BENCH FAIL: pass 2, 1 of 87 reads of ``TRACKS`` across the end step of exposure 4 gave other than 3 tracks, the first 0x00100004 (cycle 9936)
     - pass
   * - the other ten runs
     - not run on revision E's RTL with revision F's bench
     - pass (bench check 16 of 16 items, 86 s)

With the immediate failure taken out in a scratch copy, the model comparison alone caught revision E too (the closing report of exposure 4 and F at (3, 1), 1744 where 1904 was due). Weaknesses known of the tests: the bench's macro model replaces the kit's model in every run of revision F's bench, so a flow that loads the kit's model first would lose the collision check in the other runs (``history_collision`` still fails on its count of history macros); collisions before a macro's first single-byte write are not judged; the link store's collisions get X but are not counted; and ``tracks_step`` assumes fixed latencies and brackets the end step by the closing reports. A probe with Verilator's random start state (``+verilator+rand+reset+2 +verilator+seed+2``) fails every run of revision E's and revision F's bench at reset on ``TRACKS`` reading 9 tracks; seed 3 passes. Sign-off's bench check does not use random starts, and the failure is not analysed yet.

Attempts
--------

Each attempt is judged on sign-off's parasitics at 11.1 ns (``make revf-judge``), the tightest grade.

Attempt 1 routed with no violation, but the judging run missed in three ways. Read data bit 0 missed setup by 34 ps on the path from the pixel reset: with its version term now constant, bit 0's gate acts as a NAND4 whose one net crosses about 240 um to the flip-flop, at 0.60 ns of slew. The latest ``cfg_clk`` sink moved from 3.497 to 3.501 ns. ``make clock-sinks-trace`` against revision E traced it to the three state-register nets that the new decode of state ``CHECK`` took, which were routed again over ``cfg_clk``'s register tap (+4.6 fF on ``cfg_clk_tap_registers``). ``make revf-net-slews`` found 13 changed nets over 1.0 ns at ss_100C_1v60: the new decode (4.41 ns), ``slot_valid[2]`` with its branch to one buffer for all lanes (1.81 ns), that buffer's and the collision index's nets across all eight lanes (1.40 and 1.35 ns), the state nets, and the ``read_replace`` nets from an ``sdfrtp_1`` to the select buffer up to 450 um away. The design review of the plan had found the same nets from placement estimates (row V1).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1
     - 335 cells as first planned
     - routed; setup -0.034 ns, ``cfg_clk`` 3.501 ns, 13 nets over 1.0 ns
   * - 2
     - the existing decode of ``CHECK`` (``net3726``, which enables the slots' shadow gates) through a buffer beside the count; a buffer on read data bit 0; the collision index by halves of the lanes; each lane's own copy of the write enable; ``read_replace`` beside the read words
     - 2 violations on the routed nets and 262 nets with antenna faults
   * - 3
     - ``read_replace`` back beside the read enable as an ``sdfrtp_4``; the write enable through a buffer beside ``slot_valid[2]`` and one for each half; a buffer for every sorter register more than 200 um from its capture flop
     - stopped during routing with 2 violations at a half's multiplexer
   * - 4 and 5
     - the halves' multiplexers as ``mux2_4``, then back to ``mux2_8`` beside the index registers
     - 10 and 2 shorts at the multiplexers' data pins, 228 nets with antenna faults each
   * - 6
     - the pin start's net routed again instead of kept as a branch net
     - routed with no violation and no antenna fault; judged below

In attempts 2 to 5 the net of the inverted pin start was a branch net, which keeps its wires and gets a branch to each new pin after the main routing, and the main routing keeps every branch pin clear of its new wires on met1 and met2. Round each multiplexer's select that left no room to reach its data inputs, so shorts with the blockages stayed, the router ended with violations and its antenna bridging did not run, which left the antenna faults of the long nets. Attempt 1 had routed the same net again whole, and attempt 6 does so too.

Attempt 6 adds 348 cells (0.64 % of revision E's 54,649 standard cells): per lane 32 multiplexers, a select buffer, two gates and the two flip-flops, nine buffers for distant sorter registers, 27 shared cells for the collision index and the write enable, the count's buffer and 14 gates, and the buffer of read data bit 0. The frozen-database check passes with the 16 listed chain insertions and 26 branch nets, of which eight clock nets gain 16 sinks (``make eco-frozen-check ECO_REVISION=revf``), and the round's routed netlist is proved equal to revision F's RTL (exit 0 after 69 s).

.. list-table::
   :header-rows: 1

   * - Figure, judging run at 11.1 ns
     - Revision E (its judging run, ``make reve-judge``)
     - Attempt 1
     - Attempt 6
   * - Setup slack, worst; pixel bus
     - +0.144 ns (a filter product); +0.968 ns
     - -0.034 ns (read data bit 0)
     - +0.106 ns (``u_px_reset.stage1`` to read data bit 2); +0.721 ns
   * - Hold slack, ff_n40C_1v95
     - +0.075 ns
     - +0.077 ns
     - +0.077 ns
   * - Half-cycle history read (estimate, typical macro view)
     - +3.632 ns
     - not taken
     - +2.795 ns
   * - Latest ``clk`` and ``cfg_clk`` sinks, skew over both, ss_100C_1v60
     - 3.340 and 3.497 ns, 0.547 ns
     - 3.341 and 3.501 ns, 0.539 ns
     - 3.342 and 3.498 ns, 0.536 ns
   * - Changed nets over 1.0 ns of slew, ss_100C_1v60
     -
     - 13 (worst 4.41 ns)
     - 0 of 933 (worst 0.905 ns, the eastern half's collision index)

The pixel bus loses 0.25 ns because each lane's ``px_valid`` copy is routed again with the two new gates on it. The crossing from ``clk`` to ``cfg_clk`` at read data bit 2, from the pixel reset, loses 47 ps (+0.153 to +0.106 ns), since the reset nets of the lanes and of the linker gain the new registers' and gates' pins. Each new scan link holds in shift mode at ff by 0.258 ns or more (``make revf-chain-links``, into each new flip-flop). The new clock branches meet 150 ps at tt_025C_1v80 (worst 0.139 ns).

Proofs and scan
---------------

Revision F's RTL against revision E's routed netlist, with the read-word and read-enable registers of all eight lanes, the seven count bits and read data bit 0 cut on both sides (272 points), proves equal with all 865 other compare points decided (``make revf-proof-against-e``). Its case, the same proof with the count bits left in the compare, fails at exactly those seven points, but the checker ends without a verdict (exit 2) with 4,953 points undecided after its witness, where ``scripts/changed_points.py`` wants the verdict that the designs differ, so ``make revf-proof-against-e-cases`` fails and stands as a listed miss.

.. image:: revf_routed.png
   :alt: routed layout of revision F, attempt 6 (make eco-picture ECO_REVISION=revf)

Sign-off
--------

The three configurations ran with ``--record`` in the project folder on attempt 6's layout and the views of commit 1583a8f. ``tdp_f80``, ``tdp_f83`` and ``tdp_f90`` started together at 17:19 on 2026-12-25, and the runs of ``tdp_f83`` and ``tdp_f90`` were stopped by the machine's memory limit at 17:43 and 18:01, while the pattern generator, the replay and a CI run shared the machine, and started again one after the other (``tdp_f90`` at 18:08, ``tdp_f83`` at 18:24, after ``tdp_f80`` had ended). Each gave SIGNOFF PASS with 31 checks, ``frozen`` against revision E (with the 16 new registers named under ``except``) and the 1 % budget goal (0.637 %) included (excerpts in ``runs/revf_signoff.txt``, figures in ``runs/signoff.csv``). The ``--release`` run of ``tdp_f90``, the tightest grade, followed alone at 19:33 on 8 threads and gave SIGNOFF PASS with 32 checks, ``lock`` and ``record`` included, in 42 minutes; those of ``tdp_f80`` and ``tdp_f83`` were not made.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdp_f80``, 12.5 ns
     - ``tdp_f83``, 12.0 ns
     - ``tdp_f90``, 11.1 ns
   * - Setup slack, worst of both modes
     - +1.075 ns (shift mode, ``cfg_rst_n`` to ``s_axil_awready``)
     - +1.007 ns
     - +0.107 ns
   * - Hold slack, ff_n40C_1v95
     - +0.077 ns
     - +0.077 ns
     - +0.077 ns
   * - Static IR drop, VDD and VSS
     - 0.96 % and 1.04 %
     - 0.98 % and 1.06 %
     - 1.02 % and 1.10 %
   * - Power, tt_025C_1v80, workload
     - 185.9 mW
     - 190.6 mW
     - 200.2 mW

The stuck-at patterns of revision F's routed netlist (``make revf-patterns``) are 3,798 with fault coverage 95.18 % and test coverage 95.34 %, 256.7 ms of test at 25 MHz, against revision E's 3,633 and 244.4 ms, since the longest chain grows to 1,688 flip-flops. Their replay on the routed netlist compares 45,664,638 bits with 0 mismatches (2,894 s of simulation on 2 jobs), and the planted capture fault, the report edited to another pattern and the stuck chain input each fail it; the chain case is revision F's own, since the first mismatch of the chain test moves to cycle 1,688 (``tests/cases/replay/revf``). Revision E's chain case, run on revision F by mistake first, failed for expecting cycle 1,681. The scan shift passes through all eight chains and the four-state run passes with 11 outputs known after reset (``make revf-scan-shift``, ``make xcheck-netlist XCHECK_NETLIST=build/ecof/final.v``).

The hand-off views of the three grades, with the spare map, the version table and the pattern set, read back against the project's constraints and against the worst slacks of each grade's ``--record`` run at every corner and mode (``make views-check-f80`` and ``views-signoff-check-f80``, and the same for ``f83`` and ``f90``).

Each of the eight ``clk`` leaves that gain the two new registers of a lane keeps every wire and gains a branch. On the parasitics of the judging runs of revisions E and F (``make clock-sinks CLOCK_BEFORE=build/ecoe CLOCK_AFTER=build/ecof CLOCK_NETS=eco/revf/clock_nets.txt``) their latest sinks move by 34 to 138 ps at ss_100C_1v60, from 3.013 to 3.206 ns before to 3.065 to 3.272 ns after, well below ``clk``'s latest sink, which moves 2 ps to 3.342 ns. ``cfg_clk`` moves 0.7 ps.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Sinks before, new sinks
     - Latest arrival at ss_100C_1v60, before and after
   * - ``clknet_leaf_21_clk_tap_column_3``
     - 3, 2
     - 3.116 ns, 3.186 ns
   * - ``clknet_leaf_24_clk_tap_column_3``
     - 6, 2
     - 3.111 ns, 3.178 ns
   * - ``clknet_leaf_29_clk_tap_column_0``
     - 3, 2
     - 3.013 ns, 3.065 ns
   * - ``clknet_leaf_37_clk_tap_column_2``
     - 3, 2
     - 3.182 ns, 3.216 ns
   * - ``clknet_leaf_42_clk_tap_column_0``
     - 14, 2
     - 3.026 ns, 3.079 ns
   * - ``clknet_leaf_47_clk_tap_column_1``
     - 8, 2
     - 3.119 ns, 3.213 ns
   * - ``clknet_leaf_48_clk_tap_column_2``
     - 8, 2
     - 3.206 ns, 3.248 ns
   * - ``clknet_leaf_50_clk_tap_column_1``
     - 6, 2
     - 3.134 ns, 3.272 ns

The per-layer XOR of revision F's GDS against revision E's (``make mask-diff BEFORE=build/ecoe/final.gds AFTER=build/ecof/final.gds ALLOWED=all``) finds 26 of the 51 layers changed, base layers included, as for an all-layer change.

Not run: the ``--release`` runs at 12.5 and 12.0 ns, a rebuild from a clean checkout, the hold of the scan links out of the new flip-flops into their followers.
