Revision E: the pixel reset event by an all-layer change
========================================================

Revision E has the function of revision D, ``STATUS`` bit 6 (``pixel_reset_seen``) and its enable in ``IRQ_ENABLE`` bit 6, with ``ID`` 0x54445004 (Interface, sections Clocks and resets, Registers and Resets; Specification, section Revision E). It is an all-layer change on revision C's routed database (DEF SHA-256 ``f915b7d555625ab3...``, checked before the change starts), made as one round of the ECO machinery of revisions B and C. The chain lives in ``eco/reve`` (RTL, model and testbench patches, the edit script and its placer, the list of chain insertions, changed points, the clock nets that gain sinks) and ``build/ecoe``. It is ``make eco ECO_REVISION=reve``, and its own checks are the ``reve-*`` targets of ``flow/reve.mk`` and ``flow/reve_spares.mk``.

The change
----------

``eco/reve/all_layer.tcl`` adds the eight cells of the function beside the cells they join, moves the nets of ``version_tie_1`` and ``version_tie_2`` to the other output of their tie cells, adds three spare clusters, and stitches the three new flip-flops into the chains listed in ``eco/reve/chain_insertions.txt``. ``eco/reve/places.py`` places every new cell in the free site nearest its point with revision C's clearance from the clock wires (1 um on li1 to met2, 2 um from the tree's non-default-rule wires), using revision C's placer. The edit stage (``flow/eco.tcl``) then writes the list of allowed changes before routing, with a ``sink`` entry for each new clock sink. The clock nets that gain a sink are named by the edit script, keep every wire, and get a branch to the new sink alone in a routing session of their own after the other nets (``flow/eco_metal_route.tcl``, as in revision D); the branch pins are kept clear on met1 and met2 while the other nets are routed. Every signal net that gains or loses a pin is routed again whole with the nets that pass within 0.6 um of a new cell, with every other wire held (``flow/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision E (attempt 3)
   * - Cells added
     - 33 of 54,616 standard cells (0.06 %): 3 flip-flops and 5 gates of the function, 25 spare cells in ``spare_s85``, ``spare_s86`` and ``spare_f31``; none resized, moved or removed (sign-off's budget goal allows 1 %)
   * - Nets routed again
     - 566: 26 of the change, 540 for pin access beside the new cells
   * - Clock nets with a new sink
     - 3, one branch each (``clknet_2_1_0_cfg_clk_tap_registers``, ``u_regs._0017_``, ``clknet_leaf_9_clk_tap_east_7``)
   * - Router violations on the routed nets
     - 0 (19,877 between held wires and the blockages of the clock rule's spacing, which stay in the routing session); 0 on the branches
   * - Antenna violations
     - 0
   * - Frozen-database check
     - passes: every other cell, net, pin, macro, tap and power wire as in revision C, the scan chains with the three listed insertions, every clock net's wiring with its listed sink added (``make eco-frozen-check ECO_REVISION=reve``)
   * - Routed DEF, GDS (SHA-256)
     - ``8845a0d8ab968b5f...``, ``4c82a1306bff227d...``

Attempts
--------

Each attempt was judged on sign-off's parasitics at 11.1 ns (``make reve-judge``: ``signoff run signoff/tdp_e90.toml --only parasitics,slack,clocks`` with the path classes and the clock at three corners) and per sink against revision C (``make reve-clock-sinks``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result on sign-off's parasitics at 11.1 ns
   * - 1
     - ``pixel_reset_seen`` on the ungated leaf ``clknet_leaf_3_cfg_clk_tap_registers``; the spare flip-flops of ``spare_f31`` clocked from ``clknet_leaf_2_cfg_clk_tap_registers`` and stitched into chain 7 after ``clear_mask[9]``
     - Setup +0.144 ns, hold +0.075 ns, the clock check passes. The latest ``cfg_clk`` arrival is 3.525 ns at ``spare_f31_flop_0``, over the 3.5 ns limit: the register file has no free 25-site row within 44 um of its leaves, so the bit's flip-flop got a 40 um branch and the spares two of about 33 um, and leaves 2 and 3 moved 48 and 30 ps. ``pixel_reset_seen`` itself arrived at 3.501 ns. This is the figure that rules the clocked spare flip-flops out
   * - 2
     - Spare flip-flops back on their tie; ``pixel_reset_seen`` one level up, on ``clknet_2_1_0_cfg_clk_tap_registers`` (an ``inv_6`` at 3.245 ns), placed beside that net's driver with a 6 um branch, and stitched after ``committed_set[82]``
     - Latest ``cfg_clk`` 3.517 ns, with no branch on the latest leaves: the leaves of ``clknet_2_1_0`` moved 43 ps. The trace (``make reve-clock-sinks``) puts 17 ps on the ``inv_6``'s stage and 14 ps upstream, from coupling to nets freed for pin access and routed again beside the ``cfg_clk`` trunks at 0.6 um, half the rule's 1.24 um on met4 (``net4080``, 68 um beside ``clknet_0_cfg_clk_tap_gates``, +9.95 fF). The routing stage drops the rule's blockages round every cell of the routed nets, those of the nets freed for access included, which reach far from the new cells
   * - 2b
     - The rule's spacing kept round the cells of the nets freed for access as well
     - Not routable: 3,066 router violations on the routed nets, since the rule's blockages wall in pins of those nets. Stopped at routing
   * - 3
     - Attempt 2 with the ``cfg_clk`` tree guarded: its 24 nets keep the rule's spacing and the cover over and under along their whole length, apart from round the cells of the nets of the change (``ROUND_GUARDED_CLOCKS`` in ``eco/reve/round1.mk``)
     - Routed with 0 violations. Setup +0.144 ns, the change's endpoints +0.153 ns, hold +0.075 ns (``store_data[21]`` to ``read_data[21]`` at ff, as in revision C), the change's endpoints +0.205 ns at ff, the clock check passes. Latest ``cfg_clk`` 3.497 ns, skew over both clocks 0.547 ns. Kept

Clock
-----

Each clock net that gains a sink keeps every wire and gets one branch. On sign-off's parasitics of the 11.1 ns judging run of attempt 3 (``make reve-clock-sinks``, per sink in ``runs/reve_clock_sinks.txt``), ranges over each net's sinks, before and after, with the register file's leaves, which gain no sink, for comparison:

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - ss before, after ns
     - tt before, after ns
     - ff before, after ns
   * - ``clknet_2_1_0_cfg_clk_tap_registers``
     - ``pixel_reset_seen`` alone (the net drives the buffer of leaves 2 and 3)
     - none; 3.264
     - none; 1.912
     - none; 1.313
   * - ``u_regs._0017_`` (gated, ``IRQ_ENABLE`` byte 0)
     - 6, and ``irq_enable[6]``
     - 3.361 to 3.362; 3.438 to 3.439
     - 1.917; 1.959 to 1.960
     - 1.297; 1.323
   * - ``clknet_leaf_9_clk_tap_east_7``
     - 28, and ``pixel_reset_delayed_n``
     - 3.104 to 3.108; 3.133 to 3.137
     - 1.817 to 1.820; 1.834 to 1.837
     - 1.258 to 1.260; 1.267 to 1.270
   * - ``clknet_leaf_2_cfg_clk_tap_registers``
     - 5
     - 3.474; 3.497
     - 2.029; 2.040
     - 1.390; 1.396
   * - ``clknet_leaf_3_cfg_clk_tap_registers``
     - 7
     - 3.469 to 3.470; 3.493
     - 2.027; 2.038
     - 1.388 to 1.389; 1.394

Over both clocks the sinks arrive at 2.950 to 3.497 ns at ss_100C_1v60 (skew 0.547 ns), 1.661 to 2.040 ns at tt_025C_1v80 and 1.116 to 1.396 ns at ff_n40C_1v95, against revision C's 2.950 to 3.478 ns at ss. ``clk``'s latest sink is unchanged at 3.340 ns. The latest ``cfg_clk`` sink is 3 ps inside the limit. The register file's leaves moved 23 ps without a sink of their own: 10 ps from the ``inv_6`` that drives ``pixel_reset_seen``, the rest upstream from the coupling of nets routed again, which the guard halves against attempt 2. The gated ``IRQ_ENABLE`` clock moved 76 ps for the 73 um branch to bit 6, whose flip-flop found its nearest free row 61 um from its byte; it stays 61 ps inside the limit. The clock slew on the changed clock nets is at most 131 ps at tt_025C_1v80 (``u_regs._0017_``), against 150 ps (``make reve-net-slews``).

Slew of the changed nets
------------------------

Every net of the change, the 26 routed again and the 3 clock nets, stays under the constraints' 1.0 ns ``set_max_transition`` at every corner on the judging run's parasitics (``make reve-net-slews``, ``runs/reve_net_slews.txt``). The worst are ``u_regs.pixel_reset_seen`` (0.766 ns at ss, at the interrupt's ``a21o``), the set term ``u_regs.pixel_reset_event`` (0.559 ns) and ``u_regs._0121_`` (0.522 ns). The two weak drivers that revision D overloaded each take one gate beside them: ``u_regs._0725_`` of the ``a31oi_1`` ``u_regs._1426_`` is 0.247 ns, and ``u_regs._0594_`` of the ``and3_1`` ``u_regs._1295_`` 0.450 ns.

Scan chains
-----------

The new flip-flops are stitched where ``eco/reve/chain_insertions.txt`` lists them, each after a flip-flop beside it. ``make reve-scan-shift`` shifts through all eight chains of the routed netlist with the scan order that ``scripts/scan_chains.py insert`` makes from revision C's: chain 3 holds 1,680 flip-flops and chain 7 310, the longest chain stays 1,680, and every chain passes with 0 mismatches. Each new link holds in shift mode at ff_n40C_1v95 on the judging run's parasitics (``make reve-chain-links``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Link
     - Hold slack ns
   * - 7
     - ``committed_set[82]`` to ``pixel_reset_seen``, then to ``read_data[1]``
     - 0.258, 0.477
   * - 7
     - ``irq_enable[0]`` to ``irq_enable[6]``, then to ``irq_enable[5]``
     - 0.330, 0.398
   * - 3
     - ``exposure_miss_limit[4][1]`` to ``pixel_reset_delayed_n``, then to ``exposure_miss_limit[5][1]``
     - 0.271, 0.256

Proofs
------

The routed netlist proves equal to revision E's RTL (complete, exit 0 after 57 s, ``make eqcheck-eco ECO_REVISION=reve``). Revision E's RTL against revision C's routed netlist fails at ``read_data[1]`` and ``read_data[2]`` alone, the ``ID`` bits that change, and with the ties of bits 1 and 2 moved as revision E has them at ``irq`` and ``read_data[6]`` alone; in both the three new registers of the RTL have no partner (``make reve-proof-against-c``). The checker stops after its witnesses, and both proofs leave 33,309 points undecided, where revision D's first proof had decided every point. Three variants of the checker's job were tried on run 09's synthesis (a larger limit on reported differences, and the checker's point-by-point search with and without registers paired one to one): the first left the same 33,309 points, and the checker refused the other two for this design, whose RTL leaves an x that only free registers allow (closing lines in ``tools/logs/proof-against-c.txt``).

The fourth attempt takes the listed points out of the compare on both sides. In copies of the reference and of revision C's netlist, the data inputs of ``read_data[1]``, ``read_data[2]``, ``read_data[6]`` and the ``irq`` register become free inputs of the same name, and nothing else is cut. The cut list is the union of the two lists of expected points, and the check fails where a point is cut that is not listed or a listed point is not cut on both sides. The registers themselves stay, so the read data and ``irq`` outputs are still compared, and the three new registers then reach no compare point. This proof passes complete: exit 0, the checker's certificate accepted, all 865 compare points compared with no difference and none undecided, in 23 s (``make reve-proof-against-c`` in the development build on 2026-12-25, all three proofs in 5 minutes 6 s). Since every point taken out is one of the listed differences, revision E's RTL and revision C's netlist differ nowhere else, and the points that the first two proofs leave undecided hold. The first proof therefore counts its undecided points as the second does, and the target fails when the cut proof does not pass complete. The cut proof fails as it must with the ``irq`` register left in the compare, at ``irq_level`` alone, and on a copy of revision C's netlist with the tie of ``ID`` bit 0 moved, at ``read_data[0]`` alone (``make reve-proof-against-c-cases``).

Masks
-----

The per-layer XOR of revision E's GDS against revision C's (``make reve-masks``, every layer allowed and counted) finds 27 of the 51 layers changed, all within the register file's area but for the metal of routes that reach further. The mask set is in the integration notes (section Revision E).

Spares
------

Revision C's 783 spares stay as they are, and revision E uses none of them (``make reve-spare-map``: 808 unused, 0 used, 0 stitched; the version table reads 0x4 and fails against 0x2 and 0x3, ``make reve-spare-cases``). The map's third state, a spare flip-flop clocked and stitched but unused, is read from the layout and checked on a small layout of the project's own, where its four cases fail as they must, since revision E's spare flip-flops stay on their tie (attempt 1).

Test patterns
-------------

``make reve-patterns`` on revision E's routed netlist with its spare map: 12,065 flip-flops on 8 chains, the longest 1,680, and no flip-flop taken as unknown for being off a chain. 437,236 faults counted (4,876 on the unused spares counted apart), fault coverage 95.17 %, test coverage 95.32 %, 3,633 patterns and the chain test, 244.4 ms of test at 25 MHz, 557 s. The gate-level replay of every pattern and the chain test passes (43,162,173 bits compared in 38 slices, 0 mismatches, 1,791 s of simulation), the planted capture fault fails it at pattern 14 as the generator's report names, a report edited to name pattern 15 misses, and the planted scan-data fault fails the chain test at cycle 1681 (``make reve-patterns-replay``, ``make reve-patterns-replay-cases``). No sign-off run shared the machine with the generator or the replay. Revision C's and D's pattern sets come out byte for byte with the changed generator.

Sign-off
--------

The three configurations ran with ``--record`` in the project folder on attempt 3's layout and the views of commit 75216ff, two at a time, from 16:45 to 17:54 on 2026-12-24, and each gave SIGNOFF PASS with 31 checks, ``frozen`` against revision C (with the five new registers named under ``except``) and the 1 % budget goal (0.060 %) included (excerpts in ``runs/reve_signoff.txt``, figures in ``runs/signoff.csv``). The ``--release`` runs followed, again two at a time, at commit 84f11a9 (``tdp_e90`` and ``tdp_e80``) and 49e9c8c (``tdp_e83``), with ``record`` compared against those figures. ``tdp_e90``'s gave SIGNOFF PASS with 32 checks, ``lock`` and ``record`` included. The machine was shut down while ``tdp_e80``'s and ``tdp_e83``'s were still running, before their verdicts, so their release runs were made again in run 09 (section Run 09): SIGNOFF PASS with 31 checks each, ``record`` included, the figures equal to the recorded ones, and ``lock`` not applicable there, since run 09's checkout has no lock beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tdp_e80``, 12.5 ns
     - ``tdp_e83``, 12.0 ns
     - ``tdp_e90``, 11.1 ns
   * - Setup slack, worst of both modes
     - +1.064 ns (shift mode, ``cfg_rst_n`` to ``s_axil_awready``)
     - +1.045 ns
     - +0.145 ns
   * - Hold slack, ff_n40C_1v95
     - +0.075 ns
     - +0.075 ns
     - +0.075 ns
   * - Static IR drop, VDD and VSS
     - 0.95 % and 1.03 %
     - 0.97 % and 1.05 %
     - 1.01 % and 1.10 %
   * - Power, tt_025C_1v80, workload
     - 185.0 mW
     - 189.7 mW
     - 199.2 mW

The worst setup figure at 12.5 ns is a shift-mode path from the ``cfg_rst_n`` pin to ``s_axil_awready``, 72 ps tighter than in revisions C and D (+1.136 ns), because the register domain's reset net gained the reset pins of the two new ``cfg_clk`` registers and was routed again whole. The record runs of ``tdp_e80`` and ``tdp_e90`` read the configurations of commit 75216ff, whose ``[frozen]`` reason still described the spare flip-flops as clocked; the reason was corrected before the run of ``tdp_e83`` and the release runs, and it does not enter any figure. While ``tdp_e83``'s record run was starting, a make run rewrote ``build/ecoe/final.def`` with identical content (SHA-256 unchanged), after a shared script changed; the run's figures match the others, and later runs touch the layout only through make targets that leave it alone.

Run 09
------

Run 09 is ``make signoff-revision ECO_SIGNOFF_OPTIONS=--release`` (revision E, the default) on a clean checkout of commit 7c94ad2 with an empty build folder, on 15 cores, with no other sign-off run on the machine; CI ran beside it on another clean checkout for 20 minutes, while the ECO rounds ran. It began at 18:31:27 on 2026-12-24 and ended at 23:56:30, after 325 minutes (5 hours 25 minutes), with exit status 2, from the two own checks that failed (below).

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF SHA-256
     - GDS SHA-256
     - As recorded
   * - Run 04 (80 MHz)
     - ``3c58e1015577e005...``
     - ``f53e56fbec3f3e08...``
     - yes
   * - 90 MHz round 1
     - ``b6f6c16b7b01c8f9...``
     - ``5400c3ce212e8057...``
     - yes
   * - Revision B
     - ``55ec6996d2c22a70...``
     - ``947de822dd7f1e1d...``
     - yes
   * - Revision C
     - ``f915b7d555625ab3...``
     - ``2c5cf766d74789b0...``
     - yes
   * - Revision E
     - ``8845a0d8ab968b5f...``
     - ``4c82a1306bff227d...``
     - yes (``make reve-recorded``)

Times, from the build folder's files and the log: the 80 MHz layout in 5 minutes; run 04's sign-off run, whose parasitics the 90 MHz round reads, in 64 minutes; the 90 MHz, revision B and revision C rounds in 19; revision E's patched copy, synthesis and round in 9; its three view sets in 35; its own checks, one after another, in 77 (the pattern generator in 18 minutes and the replay in about 17); then its three ``--release`` runs, two at a time, of 55, 58 and 60 minutes.

Run 04's sign-off run in this target serves only for its parasitics. It gave SIGNOFF FAIL on ``rebuilt``, since the target builds no views of revision A before it (``there is no file build/views/r80/*.lef``), with the other 29 checks passing and ``lock`` not applicable; the target does not judge that verdict.

Revision E's own checks passed but two. ``reve-proof-against-c`` failed as it does in the development build, at the listed points with 33,309 points undecided (section Proofs). ``reve-clock-sinks`` failed because revision C's judging run, whose parasitics it compares against, was made by no target before it (``no build/ecoc/judge/parasitics/ss_100C_1v60.spef``); in the development build that run had been made by hand. ``flow/reve.mk`` now makes it where it is missing. In run 09's checkout, ``make build/ecoc/judge/report.json`` and ``make reve-clock-sinks`` were then run by hand beside the last sign-off run: revision C's judging run passed its three checks (parasitics, slack and clocks, as ``--only`` asks), and the clock per sink came out equal line for line to the recorded report (``runs/reve_clock_sinks.txt``), ``cfg_clk``'s latest sink 3.497 ns against revision C's 3.478 ns. The patterns and the fault list came out as in the views (``make reve-patterns-views``), the replay of every pattern and the chain test passed with its two cases, and the judging run at 11.1 ns gave the recorded clock (``cfg_clk`` latest 3.497 ns, skew 0.547 ns), the recorded slews of every changed net and the recorded chain-link hold (0.256 ns and more).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run 09 (``--release``)
     - Setup, hold (ns), power (mW), run 09
     - As recorded (``--record``)
   * - ``tdp_e80``
     - SIGNOFF PASS, 31 passed, ``record`` included; ``lock`` not applicable
     - +1.064, +0.075, 185.0
     - SIGNOFF PASS, +1.064, +0.075, 185.0
   * - ``tdp_e83``
     - SIGNOFF PASS, 31 passed, ``record`` included; ``lock`` not applicable
     - +1.045, +0.075, 189.7
     - SIGNOFF PASS, +1.045, +0.075, 189.7
   * - ``tdp_e90``
     - SIGNOFF PASS, 31 passed, ``record`` included; ``lock`` not applicable
     - +0.145, +0.075, 199.2
     - SIGNOFF PASS, +0.145, +0.075, 199.2

The excerpts are in ``runs/reve_signoff.txt``.

What was not run
----------------

* The cut proof against revision C and its two cases ran in the development build only, not in a run from a clean checkout such as run 09.
* A delay stage of spare inverters or a buffer ahead of the new registers, which revision D's review (row M4) asked about, was not tried here either: attempt 3 meets the limit without one.
* ``make signoff`` was not run as a whole. Run 09 measured ``make signoff-revision`` for revision E (section Run 09), but with ``reve-clock-sinks`` failing for its missing input; the corrected target was not run again from a clean checkout.
