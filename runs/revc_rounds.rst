Revision C: the tapeout base
============================

Revision C adds spare cells, makes bits 3:0 of ``ID`` metal-programmable and removes the cells that revision B's patch left without a load (Specification, section Revision C: tapeout base). Its function is revision B's. It is round 1 of an ECO chain on revision B's routed database (DEF SHA-256 ``55ec6996d2c22a70...``), whose SHA-256 the chain checks before it begins. The chain lives in ``eco/revc`` (round file, edit script, spare placer, list of cells allowed to drive no load) and ``build/ecoc``, and its targets are those of the other chains with ``ECO_REVISION=revc``. Its RTL, model and testbench are revision B's patched copy, which its proofs, bench and sign-off read.

The edit
--------

``eco/revc/tapeout_base.tcl`` runs in the round's edit stage with every cell of the start held.

* Version field. Each of bits 3:0 gets a tie cell (``version_tie_0`` to ``version_tie_3``). Bit 0 takes an ``and2`` of the frozen netlist's address-0 term (``u_regs._0807_``) and its tie into ``B1`` of revision B's ``a41oi``. Bit 1 takes the same ``and2`` in front of revision B's inverter, whose input is reconnected. Bits 2 and 3 take an ``a21boi`` between the ``nand2`` of counter 3 and the multiplexer's last ``nand4``, whose input is reconnected. No gate stands behind the multiplexer.
* Removed cells. ``u_regs._0857_`` (``nand4_2``, revision B's bypassed bit 0 gate), ``rebuffer5312`` (``buf_6``) and ``antload30`` (``buf_1``), with their two nets.
* Spares. ``eco/revc/spare_places.py`` reads the layout that the edit stage writes (rows, cells, clock wires by layer, the signal wires on li1 to met2), covers the logic cells greedily from places on a 20 um grid that have room for a cluster (small clusters at 141 um, full ones at 287 um), merges two places whose own cells one place reaches, sizes each small cluster by the logic cells nearest it, and puts each cell into the nearest free site that keeps 1 um from clock wires on li1 to met2 and 2 um from the non-default rule's wires, preferring within 10 um a site with no signal wire within 0.6 um. The edit stage then creates the cells at those sites and ties every input.

The cover radii were chosen on run 04's layout before the round: at 146 um the worst inverter lay 149.5 um from a logic cell and at 143 um 147.0 um, because a cluster's cells spread up to 30 um round its place. A first cover counted 1,150 cells (103 small and 40 full clusters, 2.1 %) before places without room were left out and neighbouring places merged.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Edit as above; route with blockages over and under every clock wire within 50 um of any routed net's cells
     - Global routing overflowed (1,372 cells of the grid); with overflow allowed, the router left 9,759 violations on the routed nets, most of them on access nets in the linker. Within 50 um of the new nets' cells only, 6,216; on the rule's wires alone, 1,501. With the cover on all clock wires within 10 to 20 um of the new nets' cells: 0. An access net's pin (``_4008_/C``) had no access point under a held clock wire, so that net keeps its wiring. The router's antenna cure added two diodes and a load gate, which the splice refused, so the round asks for bridges alone. Routed clean then, but the reach check failed: the 62 spare flip-flops had ``CLK`` open, since the edit skipped pins of type clock
   * - 2
     - ``CLK`` of the spare flip-flops on the low tie
     - Routed clean, every own check passes; judged on sign-off's parasitics (below) and kept

The round (attempt 2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
   * - Cells changed, each counted once
     - 794 of 53,828 (1.48 %): 791 added (783 spares with their 116 ties, 4 version ties, 4 version gates), 3 removed; budget 1,076 (2 %)
   * - Spare cells
     - 783 (1.45 % of the start): 85 small clusters (119 each of ``inv_2``, ``nand2_1``, ``nor2_1``) and 31 full clusters (31 each of ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_4``, 62 ``sdfrtp_1``), 116 ties
   * - Nets routed
     - 1,059: 162 changed, 897 freed for pin access (one of them kept as routed); 843 differ from the start
   * - Router and antenna violations on routed nets
     - 0 and 0
   * - New wires over or under a clock wire
     - 67 pairs of a changed net and a clock net, all tie nets (``spare_*_tie_*``), where a blockage gave way round the cells of a routed net; a tie net does not switch
   * - Frozen check (``make eco-frozen-check ECO_REVISION=revc``)
     - Passes: 9 macros, 56,572 taps, both grids, 8 scan chains, 1,354 clock nets with their wires, and every cell and net outside the list of allowed changes; reconnected pins on held cells only ``u_regs._0882_/D``, ``u_regs._0893_/D``, ``u_regs.eco_identity_bit_0/B1`` and ``u_regs.eco_identity_other_address/A``
   * - Proof of the routed netlist against revision B's RTL
     - Complete, exit 0 (19 s)
   * - Setup and hold, flow's extraction, 11.1 ns
     - -0.046 ns (revision B -0.047 ns), hold +0.131 ns at ff
   * - Setup and hold, sign-off's parasitics, 11.1 ns (``make revc-judge``)
     - +0.145 ns and +0.075 ns at ff (revision B +0.142 and +0.072 ns)

Spare reach
-----------

``make spare-reach`` measures, from the routed DEF, the worst distance from a logic cell to the nearest spare of each type (``build/ecoc/final_spares/spare_reach.txt``):

.. list-table::
   :header-rows: 1

   * - Type
     - Reach
     - Worst
     - Logic cell
   * - inverter, NAND2, NOR2
     - 150 um
     - 145.0, 147.0, 145.2 um
     - ``_2453__tree_0_23_buffer`` (inverter, NAND2), ``g_lane[3].u_lane.u_history.read_word[6]`` (NOR2)
   * - AND2, OR2, AOI21, OAI21
     - 300 um
     - 287.8, 290.4, 287.8, 290.1 um
     - ``u_filter.filter_value[118]``, ``rebuffer6956``, ``u_cand_queue._05161_``, ``g_lane[7].u_lane.u_median._436_``
   * - MUX2, XOR2, XNOR2
     - 300 um
     - 290.6, 288.2, 290.4 um
     - ``load_slew7872``, ``load_slew8109``, ``u_filter.filter_value[118]``
   * - buffer, flip-flop
     - 300 um
     - 289.9, 288.1 um
     - ``rebuffer6956``, ``u_filter._09075_``

.. list-table::
   :header-rows: 1

   * - Region
     - Logic cells
     - Small clusters
     - Full clusters
     - Spare cells
   * - Register file (``u_regs``)
     - 1,741
     - 2
     - 1
     - 22
   * - Filter and peak detector
     - 14,857
     - 10
     - 3
     - 103
   * - Linker and candidate queue
     - 23,136
     - 19
     - 4
     - 174
   * - Report
     - 3,750
     - 3
     - 1
     - 29
   * - Read channel (lanes)
     - 6,130
     - 13
     - 8
     - 146
   * - Write channels (macro pin drivers)
     - 1,707
     - 18
     - 8
     - 163
   * - Column strips
     - 2,315
     - 17
     - 4
     - 112
   * - Other
     - 148
     - 3
     - 2
     - 34

Reach sets the count in the narrow regions: the write channels and column strips hold 8 % of the logic and 35 % of the spares, because every one of their cells must lie within 150 um of a small cluster. The proportion to the region's cells only sizes the small clusters.

The check fails as it should on four cases of its own (``make spare-reach-case``, ``tests/cases/spares``): a small cluster taken out, a tie taken out, a spare output connected, and a spare flip-flop with an open input.

Clock and timing on sign-off's parasitics
-----------------------------------------

Each attempt was judged on the parasitics of a ``signoff run --only parasitics,slack,clocks`` of ``signoff/tdp_c90.toml`` (``make revc-judge``), and revision B the same way (``make revb-judge``). Insertion delay at every register and macro clock pin, ss_100C_1v60 with the late derate, as the Specification defines it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Revision B
     - Revision C, attempt 1
     - Revision C, attempt 2
   * - ss_100C_1v60
     - ``clk``
     - 2.952 to 3.326 ns
     - 2.950 to 3.339 ns
     - 2.950 to 3.340 ns
   * - ss_100C_1v60
     - ``cfg_clk``
     - 3.249 to 3.477 ns
     - 3.250 to 3.480 ns
     - 3.248 to 3.478 ns
   * - ss_100C_1v60
     - both, skew
     - 0.525 ns
     - 0.529 ns
     - 0.528 ns
   * - tt_025C_1v80
     - both
     - 1.661 to 2.033 ns
     - 1.661 to 2.035 ns
     - 1.661 to 2.034 ns
   * - ff_n40C_1v95
     - both
     - 1.115 to 1.393 ns
     - 1.116 to 1.394 ns
     - 1.116 to 1.393 ns

The latest ``cfg_clk`` arrival moved 1 ps and the latest ``clk`` arrival 14 ps, against the limits of 3.5 ns and 0.6 ns of skew. No clock cell or wire changed (frozen check). The cause of the 14 ps was not traced sink by sink; the 897 access nets routed again beside clock wires and the tie nets that cross clock wires where the cover gave way are the likely ones.

Path classes at 11.1 ns on the same parasitics (``build/ecoc/judge/path_classes.txt``): setup +0.144 ns (``u_filter.gather_coefficient_b[1]`` to ``u_filter.product_partial[3][13]``), the linker's slot update +0.153 ns, the version bits' D pins +0.187 ns (``u_px_reset.stage1`` to ``u_regs.read_data[2]``), hold +0.075 ns at ff on ``u_regs.store_data[21]`` to ``u_regs.read_data[21]`` (revision B +0.072 ns), and the version bits' D pins hold by +0.212 ns at ff.

Version field
-------------

The version table of the routed DEF (``make spare-map``) gives ``ID`` bits 3:0 as 0x2 and fails otherwise; run by hand with 0x3 expected, it failed as it should ("FAIL ID bits 3:0 read 0x2, not 0x3"). For each bit, revision C's routed netlist with that bit's net on the other output of its tie (``scripts/version_variant.py``) is proved equal to revision B's RTL with that ``ID`` bit inverted (0x54445003, 0x54445000, 0x54445006 and 0x5444500a), and the same netlist fails against revision B's RTL as it stands:

.. list-table::
   :header-rows: 1

   * - Netlist
     - RTL
     - Proof
   * - As routed
     - revision B
     - complete, exit 0 (19 s)
   * - Bit 0 moved
     - revision B, bit 0 inverted
     - complete, exit 0 (86 s)
   * - Bit 1 moved
     - revision B, bit 1 inverted
     - complete, exit 0 (81 s)
   * - Bit 2 moved
     - revision B, bit 2 inverted
     - complete, exit 0 (85 s)
   * - Bit 3 moved
     - revision B, bit 3 inverted
     - complete, exit 0 (88 s)
   * - Each bit moved
     - revision B
     - not equivalent, exit 1, four times

Cells without a load
--------------------

``make no-load`` lists every cell outside the spares whose output drives no load. It finds 15, all load gates that the router's antenna cure put into the frozen layout in place of diodes (``antload17`` to ``antload51``), each explained in ``eco/revc/no_load_allowed.txt``. ``antload30`` was the sixteenth and is removed.

Revisions A and B
-----------------

The shared ECO scripts changed for this round (``flow/eco.mk``, ``flow/eco_route.tcl``, ``flow/eco_finish.tcl``, ``flow/common.tcl``). With them the 83.3 MHz round gives run 04's DEF and GDS byte for byte (``3c58e1015577e005...``, ``f53e56fbec3f3e08...``), the 90 MHz round its DEF ``b6f6c16b7b01c8f9...`` and GDS ``5400c3ce212e8057...``, and revision B's round its DEF ``55ec6996d2c22a70...`` and GDS ``947de822dd7f1e1d...``.
