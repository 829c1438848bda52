ECO rounds of the 90 MHz revision
=================================

The 90 MHz revision (``clk`` 11.1 ns, ``cfg_clk`` 22.2 ns, scan shift unchanged at 40 ns) serves a faster readout mode of the sensor. It is made by timing ECO rounds on the routed database of run 04 (layout commit 13953a7, routed DEF SHA-256 ``3c58e1015577e005...``), in a chain of its own beside the 83.3 MHz revision: round files in ``eco/r90``, build folder ``build/eco90``, constraints ``eco/r90/constraints/tdp_func.sdc``, ``eco/r90/design.json`` with the base revision's bench list, sign-off configuration ``signoff/tdp_90.toml`` and views in ``views/r90``. The ECO targets of make take the revision as ``ECO_REVISION`` (``r83`` by default, ``r90``), so ``eco/round1.mk``, ``build/eco`` and the 83.3 MHz views stay as released.

The RTL, the netlist's logic, ports, pins and their order, outline, macros, power grid, the clock tree with its wires, and the scan order are frozen against run 04. All rounds together may add, resize, move or remove at most 4 % of run 04's 53,807 standard cells (2,152), each cell counted once.

How a round works
-----------------

A round (``eco/r90/roundN.mk``) is three stages of make in ``build/eco90/roundN``, each restartable from its saved files, on 4 threads.

1. Edit (``flow/eco.tcl``). The start is timed on sign-off's parasitics where a sign-off run judged that very DEF (its ``report.json`` names the DEF's SHA-256), else on the flow's extraction. Setup is repaired only where it misses, by sizing and buffering with the logic kept, and hold only under the round's margin. Both clock trees, their nets and every register and macro on them are ``dont_touch``, so no clock pin moves. New, resized and moved cells are legalized with every other cell locked, fill is placed again, and the wires of every net on a changed cell are removed.
2. Route (``flow/eco_route.tcl``). In a session read from the edited DEF, every other wire becomes special wiring of its own net, so that the router takes it as fixed and moves none of it. The router moves clock trunks and neighbours whatever ``dont_touch`` or fixed wiring say, which is why the wires are held this way. The router finds no access to a pin over which a held wire runs, so the nets with wires on li1 to met2 within 0.6 um of a changed net's cells are routed again too, except the 1,354 clock nets. Special wiring keeps only the default spacing, so blockages round the held clock wires keep the wider spacing of the clock nets' rule, except round the cells of the routed nets, whose pins they would wall in. The round fails on any router violation on a routed net and on any antenna violation.
3. Finish. The routed nets are spliced into the edited DEF (``flow/eco_splice.py``), which keeps every held wire as it was, the database, netlist and flow parasitics are written from it (``flow/eco_finish.tcl``), and the frozen-database check compares the result with run 04. It fails on a moved clock wire among its other cases. Then both modes are timed and the round's own routed netlist is proved equivalent to the frozen RTL.

Each round is judged on sign-off's parasitics, not the flow's, because the flow's extraction reads the long ``cfg_clk`` trunk about 0.16 ns light and the long logic paths of the linker and the filter about 0.2 ns slow.

Paths before round 1
--------------------

Run 04 at 11.1 and 22.2 ns on its sign-off parasitics (``make eco-start-classes ECO_REVISION=r90``), against round 1 on the parasitics of its own sign-off run (``make eco-path-classes ECO_REVISION=r90``). Slack in ns, setup at ss_100C_1v60, hold as named.

.. list-table::
   :header-rows: 1

   * - Path class
     - Run 04 at 11.1 ns
     - Round 1
     - Worst path of round 1
   * - Setup, linker slot update (the alpha-beta update)
     - -0.084 (2 endpoints, TNS -0.092)
     - +0.150
     - ``u_linker.slot[6].px[0]`` to ``u_linker.slot[6].px[10]``
   * - Setup, half-cycle history read (estimate: typical macro view)
     - +3.655
     - +3.655
     - ``g_lane[0]`` macro ``dout1[4]`` to ``read_word[4]``
   * - Setup, pixel bus inputs (4.8 ns budget)
     - +0.982
     - +0.982
     - ``px_valid`` to ``g_lane[3]`` ``read_address[6]``
   * - Setup, track stream (5.4 ns budget)
     - +1.088
     - +1.088
     - ``trk_ready`` to ``u_report.read_pointer[4]``
   * - Setup, AXI4-Lite (12.0 ns budget)
     - +2.665
     - +2.665
     - ``u_cfg_reset.stage1`` to ``s_axil_awready``
   * - Setup, ``clk`` to ``cfg_clk``
     - +0.214
     - +0.200
     - ``u_px_reset.stage1`` to ``u_regs.read_data[2]``
   * - Setup, ``cfg_clk`` to ``clk``
     - +1.435
     - +1.436
     - ``u_cfg_reset.stage1`` to ``set_miss_limit[0]``
   * - Setup, every path
     - -0.084
     - +0.148
     - ``u_filter.gather_coefficient_b[1]`` to ``u_filter.product_partial[3][13]``
   * - Hold, ``clk`` to ``cfg_clk``, ff
     - +0.066
     - +0.073
     - ``u_regs.store_data[21]`` to ``u_regs.read_data[21]``
   * - Hold, ``cfg_clk`` to ``clk``, ff
     - +0.303
     - +0.304
     - ``u_regs.committed_set[89]`` to ``set_hypotheses[27]``
   * - Hold, every path, ss
     - +0.579
     - +0.568
     - ``u_linker.store_read_data[15]`` to ``u_linker.slot[15].shadow_vx[4]``

Only the linker's slot update misses at 11.1 ns, on two endpoints, as at 12.0 ns it bound the margin. Every other class keeps at least 0.2 ns, so round 1 repairs setup on those two endpoints and nothing else.

Round table
-----------

Slack in ns, sign-off's figures with the flow's own in parentheses. The functional mode binds setup; the shift mode is timed in every round too.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, ss, both modes
     - Hold WNS, ff, func / shift
     - Hold WNS, ss, func / shift
     - Added / resized / moved / removed
     - Total against 4 %
     - Equivalence of the round's routed netlist
     - Insertion delay / skew, ss, sign-off's parasitics
     - Sign-off
   * - 1
     - +0.149 / 0 (-0.047 / -0.072)
     - +0.073 / +0.073 (+0.130)
     - +0.570 / +0.570 (+0.552)
     - 0 / 1 / 1 / 0, the same cell
     - 1 of 53,807 (0.002 %)
     - equivalent, complete proof (``build/eco90/round1/eqcheck``, 30 s)
     - 2.952 to 3.465 ns / 0.513 ns
     - PASS, 31 checks, ``frozen`` and the budget goal included (recording run); release run SIGNOFF PASS, 32 checks, ``record`` included

Round 1
-------

The repair aims 0.05 ns above zero on setup, because the changed nets are extracted again after routing, and repairs hold only under 0.05 ns, the margin that run 04's hold target was set to leave at sign-off. On sign-off's parasitics the flow's hold target of 0.20 ns would have buffered 531 endpoints that pass (510 hold buffers in a first trial of the round), which no check calls for.

On the two failing endpoints the setup repair resized one full adder of slot 14's position update, ``u_linker._15481_``, from ``fa_1`` to ``fa_2``. Its delay fell from about 1.03 ns to 0.76 ns, and the legalizer moved it 0.92 um west to fit the wider cell. The wires of its five nets were removed, and 160 neighbouring nets with wires on li1 to met2 within 0.6 um of the cells of those nets were routed again for access to their pins. The other 55,830 nets with wires, the 1,354 clock nets among them, kept their wires exactly, which the frozen-database check confirms for every clock net, and 147 nets in all differ from run 04 in the end. The router left no violation on the routed nets and no antenna violation. It also lists 10,056 violations between held clock wires and the blockages that keep their rule's spacing in the routing session, which are not in the layout.

A first routing of the round, with every wire held as special wiring but no blockages, kept the clock wires too, but let rerouted nets come within the clock rule's spacing: special wiring carries only the default spacing. On sign-off's parasitics this moved the latest ``clk`` arrival at ss from 3.305 to 3.338 ns, +46 ps at the velocity registers of slot 5. With the blockages round the clock wires, kept everywhere but round the cells of the routed nets, the latest arrival is 3.326 ns and that branch +34 ps. The rest of that change comes from rerouted nets that cross clock wires on the layers above and below, which no spacing rule covers. ``cfg_clk``, whose trunk sets the insertion delay and the tightest hold, is within 1 ps of run 04 at every corner.

The flow's extraction reads round 1 at -0.047 ns, on a path of the filter's coefficient products that the round did not touch (``u_filter.gather_coefficient_b[1]`` to ``u_filter.product_partial[3][13]``, +0.148 ns on sign-off's parasitics), and the linker class at +0.050 ns. That extraction reads these paths about 0.2 ns slower than sign-off's: on run 04 at 11.1 ns it gives -0.258 ns for the linker class, against sign-off's -0.084 ns. The round is judged on sign-off's parasitics, as stated above.

Insertion delay and skew at every corner on sign-off's parasitics (``make eco-clock-corners ECO_REVISION=r90``), against run 04 (``make clock-corners``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Run 04
     - Round 1
   * - ss_100C_1v60
     - ``clk``
     - 2.952 to 3.305 ns, skew 0.353 ns
     - 2.952 to 3.326 ns, skew 0.374 ns
   * - ss_100C_1v60
     - ``cfg_clk``
     - 3.243 to 3.465 ns, skew 0.222 ns
     - 3.243 to 3.465 ns, skew 0.222 ns
   * - ss_100C_1v60
     - both
     - 2.952 to 3.465 ns, skew 0.513 ns
     - 2.952 to 3.465 ns, skew 0.513 ns
   * - tt_025C_1v80
     - both
     - 1.661 to 2.027 ns, skew 0.366 ns
     - 1.661 to 2.027 ns, skew 0.366 ns
   * - ff_n40C_1v95
     - both
     - 1.115 to 1.390 ns, skew 0.274 ns
     - 1.115 to 1.389 ns, skew 0.274 ns

The flow's own clock report of the revision (``make eco-clock-report ECO_REVISION=r90``) reads 2.964 to 3.331 ns with 0.367 ns of skew, where run 04's read 2.889 to 3.303 ns. Its extraction is made from the spliced DEF, in which the wide trunk wires read with about 1.5 times the resistance that run 04's extraction from its database gave them (``cfg_clk_trunk`` 805 against 511 ohm at ss), as in sign-off's extraction, which also reads the DEF.

The released revisions
----------------------

The 90 MHz chain reads run 04's database and writes only under ``build/eco90``. With the ECO scripts of commit 88a146e, the 83.3 MHz revision's round, run by ``make eco`` into an empty folder (``ECO_DIR`` set to it), gave ``build/eco``'s DEF and GDS byte for byte, and ``make gds`` left run 04's stages as they were, so the DEF (``3c58e1015577e005...``) and GDS (``f53e56fbec3f3e08...``) of both released revisions stand. Their release runs of release 1.0.1 were made on these files.

Sign-off
--------

``signoff run signoff/tdp_90.toml --record`` in the project folder gave SIGNOFF PASS with 31 checks. Its ``frozen`` check kept ports, pins, pin order, outline, clock tree and logic against run 04's DEF with no change, and counted 1 cell resized, 1 moved and 147 nets rerouted. The budget goal reads 0.0037 % against 4 %, since sign-off counts the resized and moved cell twice. ``signoff run signoff/tdp_90.toml --release`` at commit 7b994de then gave SIGNOFF PASS with 32 checks, ``frozen`` and ``record`` included (19 of 19 figures within 2 % of the recording run), in 46 minutes on 8 jobs, DRC being the last check to end. The revision's own checks (frozen-database check and its seven cases, equivalence of the revision's netlist, scan shift through all eight chains, the four-state run after reset, and the flow's clock report) all pass.

The revision's worst functional setup slack at the three corners is +0.149, +3.136 and +3.950 ns, and its hold slack +0.570, +0.220 and +0.073 ns (ss, tt, ff). It draws 199.0 mW on the workload at tt_025C_1v80 (an estimate, since the SRAM view is typical only), and its static drop is 1.01 % on ``VDD`` and 1.10 % on ``VSS``.

The views of the revision (``make views-90``) are built from round 1, and their LEF and Liberty are kept in ``views/r90``. ``make views-check-90`` reads both hand-off SDC back within 0.1 ps of the project's constraints at the slow corner, but at the typical and fast corners the worst functional setup slack is a port path, which the hand-off SDC reads 11.4 and 17.1 ps low, because one reference register must serve all three corners (Integration notes, section Hand-off constraints). The check fails on these two figures, which stand in the pending list.

``eco90_routed.png`` shows the revision's layout and ``eco90_changes.png`` the resized adder with 30 um round it. Both are the pictures of ``make eco-picture ECO_REVISION=r90``, scaled down with ImageMagick. Excerpts of the round's reports are in ``eco90_round1.txt``, and sign-off's verdict lines in ``eco90_round1_signoff.txt``.
