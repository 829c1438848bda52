Integration notes
=================

Katoomba-TDP is delivered as a hard block for the readout ASIC, which instantiates it once for each of the sensor's four windows. Each instance takes the pixel bus of its window from the receiver at its west edge, sends track reports to the link block at its east edge, and is configured over AXI4-Lite at its north edge. Revision A is delivered in three speed grades: the base revision closed at 80 MHz, the timing ECO revision at 83.3 MHz, and the 90 MHz speed grade for the sensor's faster readout mode. Revision B changes the function (section Revision B) and is delivered at the same three speed grades on one layout. Revision C, the tapeout base (section Revision C), keeps revision B's function on revision B's layout with spare cells and a metal-programmable version field added, and is delivered at the same three speed grades with stuck-at test patterns. Revision D (section Revision D) added a sticky pixel-reset event by a metal-only change on revision C's layout. It was not signed off and was not shipped, and it is withdrawn and kept as the record of the metal-only attempt. Revision E (section Revision E) makes the same event by an all-layer change on revision C's layout, reads ``ID`` 0x54445004, and was the shipped form of the event in release 1.5. Revision F (section Revision F) repairs two defects of revision E's RTL by an all-layer change on revision E's layout, reads ``ID`` 0x54445005, and is the part to ship. The 83.3 MHz and 90 MHz revisions are made from the routed database of run 04 and share its pins, floorplan, power grid, clock tree with its wires, and scan chains. The 83.3 MHz revision has run 04's layout unchanged, and the 90 MHz revision differs from it in one resized cell and the wires of 147 nets. The figures below are those of run 04 unless a row or column names another revision, and the timing figures of the ECO revisions are in their round tables in the run records. The ports and registers are specified in the Interface document, and the design in the Specification.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk`` and ``cfg_clk``
     - Layout
     - Cells changed from run 04
     - Sign-off configuration
   * - ``r80``
     - 12.5 and 25.0 ns
     - run 04
     -
     - ``signoff/tdp.toml``
   * - ``r83``
     - 12.0 and 24.0 ns
     - run 04, unchanged
     - 0
     - ``signoff/tdp_eco.toml``
   * - ``r90``
     - 11.1 and 22.2 ns
     - ECO round 1 of its own chain
     - 1 of 53,807 (resized and moved)
     - ``signoff/tdp_90.toml``
   * - ``rb80``, ``rb83``, ``rb90``
     - 12.5 and 25.0, 12.0 and 24.0, 11.1 and 22.2 ns
     - revision B, functional ECO round 1 on the ``r90`` layout
     - 23 of 53,807 from ``r90`` (22 added, 1 removed)
     - ``signoff/tdp_b80.toml``, ``tdp_b83.toml``, ``tdp_b90.toml``
   * - ``rc80``, ``rc83``, ``rc90``
     - 12.5 and 25.0, 12.0 and 24.0, 11.1 and 22.2 ns
     - revision C, ECO round 1 on the ``rb`` layout
     - 794 of 53,828 from ``rb`` (791 added, 3 removed)
     - ``signoff/tdp_c80.toml``, ``tdp_c83.toml``, ``tdp_c90.toml``
   * - ``rd80``, ``rd83``, ``rd90``
     - 12.5 and 25.0, 12.0 and 24.0, 11.1 and 22.2 ns
     - revision D, metal-only change on the ``rc`` layout, withdrawn
     - 0 from ``rc`` (pins of 21 spare cells and the version tie moved)
     - ``signoff/tdp_d80.toml``, ``tdp_d83.toml``, ``tdp_d90.toml``
   * - ``re80``, ``re83``, ``re90``
     - 12.5 and 25.0, 12.0 and 24.0, 11.1 and 22.2 ns
     - revision E, ECO round 1 on the ``rc`` layout
     - 33 of 54,616 from ``rc`` (33 added)
     - ``signoff/tdp_e80.toml``, ``tdp_e83.toml``, ``tdp_e90.toml``
   * - ``rf80``, ``rf83``, ``rf90``
     - 12.5 and 25.0, 12.0 and 24.0, 11.1 and 22.2 ns
     - revision F, ECO round 1 on the ``re`` layout
     - 348 of 54,649 from ``re`` (348 added)
     - ``signoff/tdp_f80.toml``, ``tdp_f83.toml``, ``tdp_f90.toml``

Revision B
----------

In revision B a pixel of the window's border ring (column 0 or 63, row 0 or 63) is never a candidate, and ``ID`` reads 0x54445002 (Interface, sections Processing and Registers). Nothing else changes at the ports: the flag latency, the report formats, the counters and the register map are those of revision A, and no register bit controls the rule.

* Host software tells the revisions apart by ``ID``: 0x54445001 is revision A, 0x54445002 revision B. With revision B, ``CANDIDATES`` and the closing report's count of candidates detected leave out the ring, so fewer candidates are counted on the same scene.
* The link block receives no candidate at column 0 or 63 or at row 0 or 63 from revision B, so its own discard of ring candidates has nothing left to discard. A ring pixel whose filter response is greater than its inner neighbour's still suppresses that neighbour, so a source centred in column 1 or 62 or row 1 or 62 beside a brighter ring pixel gives no candidate at all.

Revision B has one layout, signed off at each speed grade with that grade's constraints (``signoff/tdp_b80.toml``, ``tdp_b83.toml``, ``tdp_b90.toml``). Its pins, outline, macros, power grid, clock tree with its wires and scan chains are those of revision A, so the pin and scan tables below hold for it, and the port budgets of section Port timing hold at every grade. The columns give the figures of its ``--record`` sign-off runs, port slack from ``make revb-path-classes`` on their parasitics, and the clock at three corners from ``make eco-clock-corners ECO_REVISION=revb`` on the parasitics of the 11.1 ns run (the clock does not depend on the period).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rb80``, 12.5 and 25.0 ns
     - ``rb83``, 12.0 and 24.0 ns
     - ``rb90``, 11.1 and 22.2 ns
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Port setup slack at ss_100C_1v60: pixel bus, track stream, AXI4-Lite
     - +2.382, +2.488, +5.453 ns
     - +1.882, +1.988, +4.453 ns
     - +0.982, +1.088, +2.653 ns
   * - Mean clock arrival at the registers, ``clk`` and ``cfg_clk`` (the port budgets' reference)
     - 2.936 and 3.185 ns (ss_100C_1v60), 1.693 and 1.828 ns (tt_025C_1v80), 1.162 and 1.244 ns (ff_n40C_1v95)
     - the same
     - the same
   * - Insertion delay and skew over both clocks, ss_100C_1v60
     - 2.952 to 3.477 ns, 0.525 ns
     - the same
     - the same
   * - The same at tt_025C_1v80
     - 1.661 to 2.033 ns, 0.373 ns
     - the same
     - the same
   * - The same at ff_n40C_1v95
     - 1.115 to 1.393 ns, 0.277 ns
     - the same
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.95% and 1.03%
     - 0.97% and 1.05%
     - 1.01% and 1.10%
   * - Power on the workload, tt_025C_1v80
     - 184.9 mW
     - 189.6 mW
     - 199.1 mW
   * - Cells changed from ``r90``
     - 23 of 53,807 (22 added, 1 removed)
     - the same layout
     - the same layout

The latest ``cfg_clk`` arrival at the slow corner is 12 ps later than in the 90 MHz revision (3.477 against 3.465 ns), from patch wires routed beside ``cfg_clk`` wires in the register block; no clock cell or wire changed. The mean arrivals in this table are those of sign-off's clock check; they lie within 1 ps (``clk``) and 8 ps (``cfg_clk``) of the 90 MHz figures of section Port timing.

The hand-off SDC of revision B is written once for each corner and mode (``tdp_top_func_ss_100C_1v60.sdc`` and so on, six in each of ``build/views/rb80``, ``rb83`` and ``rb90``). Each is written in a session with only its own corner loaded, so the register named for a port budget is the one nearest the mean clock arrival at that corner, a fraction of a picosecond from it. The Liberty view of a corner is written from the functional SDC of the same corner. Time each corner in a session of its own with the SDC of that corner, because one SDC loaded for several corners would count every corner's port budgets from one corner's register.

Revision C
----------

Revision C is the tapeout base. Its function and everything seen at its ports are revision B's, and ``ID`` reads 0x54445002, so host software can't tell it from revision B. The two are told apart by their layout, hand-off views and test patterns: revision C's routed DEF (SHA-256 ``f915b7d555625ab3...``) holds 783 spare cells, four version tie cells and four version gates, and lacks three dead cells of revision B. Its pins, outline, macros, power grid, clock tree with its wires and scan chains are revision B's, so the pin, port and scan tables of this document hold for it.

Spare cells
~~~~~~~~~~~

The spare cells stand in 85 small and 31 full clusters. Every input of a spare cell is on its cluster's tie cell (``spare_sNN_tie`` or ``spare_fNN_tie``, nets ``spare_sNN_tie_lo`` and ``spare_fNN_tie_hi`` and ``_lo``), and every output is open. The spare flip-flops have clock, data, scan data and scan enable on the low tie and the reset on the high tie, and belong to no clock tree or scan chain. The database marks every spare and version tie dont_touch. The map of every cluster, with its place, cells and tie nets, is ``spare_map.csv`` in each set of revision C's hand-off views.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Cells
     - Worst distance from a logic cell
   * - Inverter
     - ``inv_2``
     - 119
     - 145.0 um (limit 150)
   * - NAND2
     - ``nand2_1``
     - 119
     - 147.0 um (limit 150)
   * - NOR2
     - ``nor2_1``
     - 119
     - 145.2 um (limit 150)
   * - AND2, OR2, AOI21, OAI21
     - ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``
     - 31 each
     - 287.8 to 290.4 um (limit 300)
   * - MUX2, XOR2, XNOR2
     - ``mux2_1``, ``xor2_1``, ``xnor2_1``
     - 31 each
     - 288.2 to 290.6 um (limit 300)
   * - Buffer
     - ``buf_4``
     - 31
     - 289.9 um (limit 300)
   * - Flip-flop with reset
     - ``sdfrtp_1``
     - 62
     - 288.1 um (limit 300)
   * - Tie
     - ``conb_1``
     - 116
     -

A metal-only change that uses a spare cell takes the cell's inputs off the tie net and wires them and its output on met1 to met4. The clock of a spare flip-flop is connected to a clock net by that change, which then needs its own clock and hold analysis. The spare cells keep 1 um from clock wires on li1 to met2 and 2 um from the wider wires of the clock tree's non-default rule, and a change should keep its new wires off the layers just above and below a clock wire, as revision C's own wires are.

Version field
~~~~~~~~~~~~~

Bits 3:0 of ``ID`` come from the tie cells ``version_tie_0`` to ``version_tie_3`` beside the register block's read multiplexer. A metal-only change sets a bit by moving the bit's net from the tie output in use to the other output of the same tie cell, and changes nothing else.

.. list-table::
   :header-rows: 1

   * - Bit
     - Tie cell
     - Net
     - Output in use
     - Reads
     - After moving the net
   * - 0
     - ``version_tie_0``
     - ``version_tie_0_hi``
     - ``HI``
     - 0
     - 1 (on ``LO``)
   * - 1
     - ``version_tie_1``
     - ``version_tie_1_hi``
     - ``HI``
     - 1
     - 0 (on ``LO``)
   * - 2
     - ``version_tie_2``
     - ``version_tie_2_lo``
     - ``LO``
     - 0
     - 1 (on ``HI``)
   * - 3
     - ``version_tie_3``
     - ``version_tie_3_lo``
     - ``LO``
     - 0
     - 1 (on ``HI``)

For each bit, revision C's routed netlist with that bit's net moved is proved equal to revision B's RTL with that ``ID`` bit inverted (``make revc-version-proofs``), and the same netlist fails against revision B's RTL as it stands (``make revc-version-cases``).

Revision C has one layout, signed off at each speed grade with that grade's constraints (``signoff/tdp_c80.toml``, ``tdp_c83.toml``, ``tdp_c90.toml``). The columns give the figures of its ``--record`` sign-off runs, port slack from ``make revc-path-classes`` on their parasitics, and the clock at three corners from ``make eco-clock-corners ECO_REVISION=revc`` on the parasitics of the 11.1 ns run, beside revision B's from ``make revb-judge``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rc80``, 12.5 and 25.0 ns
     - ``rc83``, 12.0 and 24.0 ns
     - ``rc90``, 11.1 and 22.2 ns
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, ss_100C_1v60; hold slack, ff_n40C_1v95 and ss_100C_1v60
     - +1.137 ns; +0.075 and +0.566 ns
     - +1.045 ns; +0.075 and +0.566 ns
     - +0.145 ns; +0.075 and +0.566 ns
   * - Port setup slack at ss_100C_1v60: pixel bus, track stream, AXI4-Lite
     - +2.367, +2.483, +5.451 ns
     - +1.867, +1.983, +4.451 ns
     - +0.967, +1.083, +2.651 ns
   * - Mean clock arrival at the registers, ``clk`` and ``cfg_clk`` (the port budgets' reference)
     - 2.938 and 3.185 ns (ss_100C_1v60), 1.694 and 1.829 ns (tt_025C_1v80), 1.163 and 1.244 ns (ff_n40C_1v95)
     - the same
     - the same
   * - Insertion delay and skew over both clocks, ss_100C_1v60 (revision B)
     - 2.950 to 3.478 ns, 0.528 ns (2.952 to 3.477 ns, 0.525 ns)
     - the same
     - the same
   * - Latest arrival of ``clk`` and of ``cfg_clk``, ss_100C_1v60 (revision B)
     - 3.340 and 3.478 ns (3.326 and 3.477 ns)
     - the same
     - the same
   * - The same over both clocks at tt_025C_1v80 (revision B)
     - 1.661 to 2.034 ns, 0.373 ns (1.661 to 2.033 ns)
     - the same
     - the same
   * - The same at ff_n40C_1v95 (revision B)
     - 1.116 to 1.393 ns, 0.278 ns (1.115 to 1.393 ns)
     - the same
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.95% and 1.03%
     - 0.97% and 1.05%
     - 1.01% and 1.10%
   * - Power on the workload, tt_025C_1v80
     - 185.0 mW
     - 189.7 mW
     - 199.2 mW
   * - Cells changed from revision B (sign-off's goal)
     - 794 of 53,828 (1.48 %): 791 added, 3 removed
     - the same layout
     - the same layout

The spare cells draw only leakage, since every input is tied, and add no switching power. The hand-off views of revision C carry one hand-off SDC for each corner and mode, as revision B's do, and read back at 0.0 ps at every corner and mode, from the project's constraints (``make views-check-c80``, ``-c83``, ``-c90``) and from the worst slacks of each grade's ``--record`` run (``make views-signoff-check-c80``, ``-c83``, ``-c90``).

Revision D
----------

Revision D is withdrawn and was never shipped, and revision E replaces it (section Revision E). What it found for the base layers, that no spare cell of revision C stands near enough to the register file's weak drivers and ungated ``cfg_clk`` leaves, led to revision E's new spare clusters.

Revision D is not signed off. Its layout misses the slew limit at 10 pins and the clock insertion-delay limit by 7 ps (section Timing, clock and power below), so its views and these notes stand for the best layout, attempt 4, and are marked not signed off. Revision D adds one status bit and its interrupt enable, and changes nothing else that host software sees. Its base layers are revision C's: the same cells stand in the same places, fill included, and only the masks mcon, met1, via, met2, via2 and met3 differ. These six masks are the mask set of the change; the per-layer XOR against revision C's GDS finds 56, 100, 110, 140, 160 and 80 differing shapes on them and none on any other layer (``make revd-masks``). Its routed DEF has SHA-256 ``d26947d64d74dc1f...`` and its GDS ``6d60a7adff4909a5...``.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision C
     - Revision D
   * - ``ID``
     - 0x54445002
     - 0x54445003
   * - ``STATUS`` bit 6
     - reads 0
     - ``pixel_reset_seen``: set by every pixel-domain reset, a one-cycle one included, cleared by writing 1 with byte 0's strobe unless set on the same edge, cleared by ``cfg_rst_n``, kept by ``rst_n``
   * - ``IRQ_ENABLE`` bit 6
     - reads 0, writes ignored
     - enables ``STATUS`` bit 6 onto ``irq``, reset to 0 by ``cfg_rst_n``

After power-up the bit reads 1 when the pixel domain was still in reset in either of the two ``clk`` cycles that end at the first ``cfg_clk`` edge after the register domain leaves reset (Interface, section Registers). Firmware should therefore write 0x40 to ``STATUS`` once at start, and can then take a set bit as a pixel-domain reset that cleared the status bits 5:0, the counters and the list information. A driver written for revision C runs on revision D unchanged, since bit 6 of ``IRQ_ENABLE`` resets to 0.

The change as a connection list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every pin below moved from its cluster's tie net, or from no net for an output, to the net named. Every other input of the used cells stays on its tie, and every unused spare keeps its ties and dont_touch. The file ``eco/revd/connections.txt`` is the source of the change.

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Pins and nets
   * - ``spare_f00_and_0``
     - ``and2_1``
     - A ``u_regs._0111_``, B ``revd_pixel_reset_seen``, X ``revd_read_6_status``
   * - ``spare_f00_aoi_0``
     - ``a21oi_1``
     - A1 ``u_regs._0121_``, A2 ``revd_irq_enable_6``, B1 ``revd_read_6_status``, Y ``revd_read_6_none``
   * - ``spare_f00_buffer_0``
     - ``buf_4``
     - A ``revd_irq_reset_term``, X ``revd_irq_reset_term_far``
   * - ``spare_f00_flop_0``
     - ``sdfrtp_1``
     - CLK ``clknet_leaf_3_cfg_clk_tap_registers``, RESET_B ``net8919``, D ``revd_seen_next``, Q ``revd_pixel_reset_seen``
   * - ``spare_f00_flop_1``
     - ``sdfrtp_1``
     - CLK ``clknet_leaf_3_cfg_clk_tap_registers``, RESET_B ``net8919``, D ``revd_irq_enable_6_next``, Q ``revd_irq_enable_6``
   * - ``spare_f00_mux_0``
     - ``mux2_1``
     - A0 ``revd_irq_enable_6``, A1 ``net3274``, S ``revd_irq_enable_load``, X ``revd_irq_enable_6_next``
   * - ``spare_f00_oai_0``
     - ``o21ai_1``
     - A1 ``revd_read_6_other_n``, B1 ``revd_read_6_none``, Y ``revd_read_6_term``
   * - ``spare_f03_and_0``
     - ``and2_1``
     - A ``_2453__tree_0_222``, B ``revd_pixel_reset_delayed_n``, X ``revd_pixel_reset_idle``
   * - ``spare_f03_buffer_0``
     - ``buf_4``
     - A ``revd_pixel_reset_idle``, X ``revd_pixel_reset_idle_far``
   * - ``spare_f03_flop_0``
     - ``sdfrtp_1``
     - CLK ``clknet_leaf_30_clk_tap_east_10``, D ``_2453__tree_0_222``, Q ``revd_pixel_reset_delayed_n``
   * - ``spare_s28_inv_0``
     - ``inv_2``
     - A ``u_regs._0214_``, Y ``revd_read_6_other_n``
   * - ``spare_s28_inv_1``
     - ``inv_2``
     - A ``revd_pixel_reset_seen``, Y ``revd_pixel_reset_seen_n``
   * - ``spare_s28_inv_2``
     - ``inv_2``
     - A ``revd_irq_enable_6``, Y ``revd_irq_enable_6_n``
   * - ``spare_s28_nand_0``
     - ``nand2_1``
     - A ``u_regs._0594_``, B ``net3274``, Y ``revd_keep_seen``
   * - ``spare_s28_nand_1``
     - ``nand2_1``
     - A ``revd_pixel_reset_seen``, B ``revd_keep_seen``, Y ``revd_hold_seen_n``
   * - ``spare_s28_nand_2``
     - ``nand2_1``
     - A ``revd_pixel_reset_idle_far``, B ``revd_hold_seen_n``, Y ``revd_seen_next``
   * - ``spare_s28_nor_0``
     - ``nor2_1``
     - A ``revd_pixel_reset_seen_n``, B ``revd_irq_enable_6_n``, Y ``revd_irq_reset_term``
   * - ``spare_s72_inv_0``
     - ``inv_2``
     - A ``u_regs.staging_byte[0].u_gate._01_``, Y ``revd_irq_enable_load_n``
   * - ``spare_s72_inv_1``
     - ``inv_2``
     - A ``revd_irq_enable_load_n``, Y ``revd_irq_enable_load``
   * - ``spare_s72_nor_0``
     - ``nor2_1``
     - A ``u_regs._0725_``, B ``revd_irq_reset_term_far``, Y ``revd_irq_next_n``
   * - ``spare_s72_nor_1``
     - ``nor2_1``
     - A ``revd_irq_next_n``, B ``revd_irq_next_n``, Y ``revd_irq_next``

Two pins of revision C's logic move: ``u_regs._0916_/C1`` to ``revd_read_6_term`` and the ``irq`` register's ``D`` to ``revd_irq_next``. ``ID`` bit 0's net ``version_tie_0_hi`` moves from ``HI`` to ``LO`` of ``version_tie_0``. The clock nets ``clknet_leaf_3_cfg_clk_tap_registers`` (``cfg_clk``) and ``clknet_leaf_30_clk_tap_east_10`` (``clk``) keep every wire and gain a branch to their new sinks. The three used flip-flops are on no scan chain, so the chains, their lengths and the scan protocol are revision C's.

Spares that remain
~~~~~~~~~~~~~~~~~~

762 spare cells remain, with the same mix as revision C less the 21 used. The used cells were the nearest of clusters ``f00``, ``f03``, ``s28`` and ``s72`` to the register file, so the reach of a few types grew there (``make revd-spare-reach``, measured and not a target). The spare map in each set of revision D's views marks the used cells and their connections.

.. list-table::
   :header-rows: 1

   * - Type
     - Left
     - Worst distance from a logic cell (revision C)
   * - Inverter
     - 114 (5 used)
     - 213.9 um (145.0 um)
   * - NAND2
     - 116 (3 used)
     - 219.7 um (147.0 um)
   * - NOR2
     - 116 (3 used)
     - 182.5 um (145.2 um)
   * - AND2
     - 29 (2 used)
     - 620.6 um (287.8 um)
   * - OR2
     - 31 (0 used)
     - 290.4 um (290.4 um)
   * - AOI21
     - 30 (1 used)
     - 321.6 um (287.8 um)
   * - OAI21
     - 30 (1 used)
     - 315.9 um (290.1 um)
   * - MUX2
     - 30 (1 used)
     - 325.9 um (290.6 um)
   * - XOR2
     - 31 (0 used)
     - 288.2 um (288.2 um)
   * - XNOR2
     - 31 (0 used)
     - 290.4 um (290.4 um)
   * - Buffer
     - 29 (2 used)
     - 629.0 um (289.9 um)
   * - Flip-flop with reset
     - 59 (3 used)
     - 325.0 um (288.1 um)

Timing, clock and power
~~~~~~~~~~~~~~~~~~~~~~~

Revision D has one layout, judged at each speed grade with that grade's constraints (``signoff/tdp_d80.toml``, ``tdp_d83.toml``, ``tdp_d90.toml``). The columns give the figures of its ``--record`` sign-off runs, port slack from ``make revd-path-classes`` on their parasitics, and the clock at three corners on the parasitics of the 11.1 ns judging run (``make revd-judge``, ``make revd-clock-sinks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rd80``, 12.5 and 25.0 ns
     - ``rd83``, 12.0 and 24.0 ns
     - ``rd90``, 11.1 and 22.2 ns
   * - Sign-off
     - not signed off: SIGNOFF OPEN tdp_d80, 30 passed, electrical open
     - not signed off: SIGNOFF OPEN tdp_d83, 30 passed, electrical open
     - not signed off: SIGNOFF OPEN tdp_d90, 30 passed, electrical open
   * - Setup slack, ss_100C_1v60; hold slack, ff_n40C_1v95 and ss_100C_1v60
     - +1.136 ns; +0.076 and +0.565 ns
     - +1.045 ns; +0.076 and +0.565 ns
     - +0.145 ns; +0.076 and +0.565 ns
   * - Port setup slack at ss_100C_1v60: pixel bus, track stream, AXI4-Lite
     - +2.367, +2.483, +5.450 ns
     - +1.867, +1.983, +4.450 ns
     - +0.967, +1.083, +2.650 ns
   * - Mean clock arrival at the registers, ``clk`` and ``cfg_clk`` (the port budgets' reference)
     - 2.938 and 3.187 ns (ss_100C_1v60), 1.694 and 1.830 ns (tt_025C_1v80), 1.163 and 1.245 ns (ff_n40C_1v95)
     - the same
     - the same
   * - Insertion delay and skew over both clocks, ss_100C_1v60 (revision C)
     - 2.950 to 3.507 ns, 0.557 ns (2.950 to 3.478 ns, 0.528 ns)
     - the same
     - the same
   * - The same at tt_025C_1v80 and ff_n40C_1v95
     - 1.661 to 2.051 ns; 1.116 to 1.406 ns
     - the same
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.95% and 1.03%
     - 0.97% and 1.05%
     - 1.01% and 1.10%
   * - Power on the workload, tt_025C_1v80
     - 185.0 mW
     - 189.7 mW
     - 199.2 mW

The change's new sinks add load to two clock nets. On ``clknet_leaf_3_cfg_clk_tap_registers`` the seven registers of revision C move from 3.469 to 3.500 to 3.504 ns at ss_100C_1v60 and the two new ones arrive at 3.507 ns, over the 3.5 ns limit by 7 ps; on ``clknet_leaf_30_clk_tap_east_10`` the fifteen registers move 16 ps to about 3.149 ns and the new one arrives at 3.150 ns (every sink at three corners in ``runs/revd_clock_sinks.txt``). The slew limit fails at 10 pins: 1.20 ns at the output of ``u_regs._1426_``, the ``a31oi_1`` that ends the interrupt's OR, and 1.011 ns on the ``STATUS`` write strobe ``u_regs._0594_``, against 1.0 ns. ``irq`` and every register of revision C work as in the Interface at the speed grades above, since setup and hold pass with these slews, but the slews are outside the library's characterised range. The hand-off views read back at 0.0 ps at every corner and mode from the project's constraints and from the worst slacks of the ``--record`` run (``make views-check-d80`` and ``views-signoff-check-d80``; the checks at 12.0 and 11.1 ns are listed in the README). The spare map with the used cells, the version tie table and the pattern set are in each set of views.


Revision E
----------

Revision E made the pixel-reset event on revision C's layout. It has the function of revision D and reads ``ID`` 0x54445004, so that a revision E part is not taken for revision D's netlist, views or patterns. It is an all-layer change on revision C's routed database, made as ECO round 1 on that layout. Eight new cells carry the function beside the logic they join, and its three new flip-flops are on the scan chains. Three spare clusters are added where revision D found no spare near enough. ``ID`` bits 1 and 2 change by moving the nets of their version tie cells, so that bits 3:0 read 0x4. The cells, their connections and places are listed in the Specification, section Revision E: pixel reset event, all-layer. No cell of revision C is resized, moved or removed, and the pins, macros, taps and power grid are revision C's. Every clock net keeps its wires, and three of them gain a branch to a new sink. The routed DEF has SHA-256 ``8845a0d8ab968b5f...`` and the GDS ``4c82a1306bff227d...``.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision C
     - Revision D
     - Revision E
   * - ``ID``
     - 0x54445002
     - 0x54445003
     - 0x54445004
   * - ``STATUS`` bit 6
     - reads 0
     - ``pixel_reset_seen`` (Interface, section Registers)
     - as in revision D
   * - ``IRQ_ENABLE`` bit 6
     - reads 0, writes ignored
     - enables ``STATUS`` bit 6 onto ``irq``, reset to 0 by ``cfg_rst_n``
     - as in revision D
   * - ``irq``
     - status bits 5:0 with their enables
     - status bits 6:0 with their enables
     - status bits 6:0 with their enables

Bit 6 of ``STATUS`` and ``IRQ_ENABLE`` is present wherever ``ID`` reads 0x54445003 or above, in revisions D and E. Firmware should write 0x40 to ``STATUS`` once at start, as for revision D, because the bit can read 1 after power-up. A driver written for revision C runs on revision E unchanged, since bit 6 of ``IRQ_ENABLE`` resets to 0.

The routed netlist is proved equal to revision E's RTL. Revision E's RTL differs from revision C's netlist at ``ID`` bits 1 and 2 alone, and, with those two ties moved, at ``irq`` and read data bit 6 alone. The equivalence checker stops after its witnesses, so these two proofs leave 33,309 points undecided. A third proof, with the data inputs of ``read_data[1]``, ``read_data[2]``, ``read_data[6]`` and the ``irq`` register cut to free inputs in copies of both designs, compares all 865 other points and finds them equal, none undecided, so revision E differs from revision C at the listed points alone (run record of revision E, section Proofs).

Mask set
~~~~~~~~

The base layers change with the new cells. The per-layer XOR of revision E's GDS against revision C's (``make reve-masks``, every layer allowed and counted) finds 27 of the 51 layers changed. The table gives the 22 layers whose shapes differ, with the number of differing shapes on each.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Differing shapes
   * - ``nwell.pin``
     - 64/16
     - 150
   * - ``nwell``
     - 64/20
     - 4
   * - ``diff``
     - 65/20
     - 104
   * - ``poly.short``
     - 66/15
     - 6
   * - ``poly``
     - 66/20
     - 172
   * - ``licon1``
     - 66/44
     - 752
   * - ``li1.pin``
     - 67/16
     - 207
   * - ``li1``
     - 67/20
     - 367
   * - ``mcon``
     - 67/44
     - 883
   * - ``met1.pin``
     - 68/16
     - 301
   * - ``met1``
     - 68/20
     - 3,037
   * - ``via``
     - 68/44
     - 4,204
   * - ``met2``
     - 69/20
     - 3,299
   * - ``via2``
     - 69/44
     - 1,903
   * - ``met3``
     - 70/20
     - 1,363
   * - ``via3``
     - 70/44
     - 738
   * - ``met4``
     - 71/20
     - 316
   * - ``nsdm``
     - 93/44
     - 4
   * - ``psdm``
     - 94/20
     - 11
   * - ``npc``
     - 95/20
     - 31
   * - ``pwell.pin``
     - 122/16
     - 149
   * - ``outline``
     - 236/0
     - 24

The other five changed layers, ``nwell.label``, ``pwell.label``, ``li1.label``, ``met1.label`` and ``text``, differ in their texts alone. Every remaining layer is identical to revision C's, so ``via4`` and ``met5`` keep revision C's masks. The differences on the base layers lie within the register file's area, between (1,769.26 um, 1,846.80 um) and (1,891.06 um, 2,002.04 um). On the metal layers they reach further with the nets routed again, between (1,552.57 um, 1,523.89 um) and (2,176.30 um, 2,171.09 um).

Scan chains
~~~~~~~~~~~

Each new flip-flop is stitched between a flip-flop beside it and the one that followed that flip-flop in revision C's order. Each new link holds in shift mode at ff_n40C_1v95 on the parasitics of the 11.1 ns judging run (``make reve-chain-links``).

.. list-table::
   :header-rows: 1

   * - Chain
     - New flip-flop
     - Stitched between
     - Hold slack in shift, into and out of the new flip-flop
   * - 7
     - ``u_regs.pixel_reset_seen$_DFF_PP0_``
     - ``u_regs.committed_set[82]$_DFF_P_`` and ``u_regs.read_data[1]$_DFF_PP0_``
     - 0.258 and 0.477 ns
   * - 7
     - ``u_regs.irq_enable[6]$_DFF_PP0_``
     - ``u_regs.irq_enable[0]$_DFF_PP0_`` and ``u_regs.irq_enable[5]$_DFF_PP0_``
     - 0.330 and 0.398 ns
   * - 3
     - ``u_regs.pixel_reset_delayed_n$_DFF_P_``
     - ``u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_`` and ``u_cand_queue.exposure_miss_limit[5][1]$_DFFE_PP_``
     - 0.271 and 0.256 ns

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
     - Flip-flops (revision C)
   * - 0 to 2, 4 and 5
     - ``clk``
     - 1,679 each
   * - 3
     - ``clk``
     - 1,680 (1,679)
   * - 6
     - ``clk``
     - 1,680
   * - 7
     - ``cfg_clk``
     - 310 (308)
   * - Total
     -
     - 12,065 (12,062)

The longest chain stays at 1,680 flip-flops, so the load length of the scan protocol (Interface, section Scan) stays 1,680 shift cycles and the chain test 3,368 cycles. Chain 3 now takes no fill bits. A shift through chain 7 takes 310 cycles, so its unload ends on shift cycle 309 and each load starts with 1,370 fill bits for it. ``make reve-scan-shift`` shifts through all eight chains of the routed netlist with no mismatch.

New spare clusters
~~~~~~~~~~~~~~~~~~

The three new clusters are of revision C's kinds, and each has a tie cell that holds its inputs. They stand beside the drivers and clock leaves that revision D could not reach with a spare cell.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Place
   * - ``spare_s85`` (small)
     - two each of ``inv_2``, ``nand2_1`` and ``nor2_1``, and one ``conb_1``
     - beside the ``a31oi_1`` ``u_regs._1426_`` that ends the interrupt's OR
   * - ``spare_s86`` (small)
     - two each of ``inv_2``, ``nand2_1`` and ``nor2_1``, and one ``conb_1``
     - beside the ``and3_1`` ``u_regs._1295_`` that drives the ``STATUS`` write strobe
   * - ``spare_f31`` (full)
     - the full cluster of revision C, two ``sdfrtp_1`` included
     - beside the register file's ungated ``cfg_clk`` leaves

The two spare flip-flops of ``spare_f31`` stay on their tie, on no clock net and no scan chain, like those of revision C. Clocked from ``clknet_leaf_2_cfg_clk_tap_registers``, they put the latest ``cfg_clk`` arrival at 3.525 ns at ss_100C_1v60, over the 3.5 ns limit (run record of revision E, section Attempts). Revision C's 783 spare cells are unchanged, and revision E uses none of them, so all 808 spare and tie cells of the 119 clusters are unused. The table gives the spares left by type and their reach (``make reve-spare-reach``, measured and not a target).

.. list-table::
   :header-rows: 1

   * - Type
     - Left
     - Worst distance from a logic cell
     - Reach
   * - Inverter
     - 123
     - 145.0 um
     - 150 um
   * - NAND2
     - 123
     - 147.0 um
     - 150 um
   * - NOR2
     - 123
     - 145.2 um
     - 150 um
   * - AND2, OR2, AOI21, OAI21
     - 32 each
     - 287.8 to 290.4 um
     - 300 um
   * - MUX2, XOR2, XNOR2
     - 32 each
     - 288.2 to 290.6 um
     - 300 um
   * - Buffer
     - 32
     - 289.9 um
     - 300 um
   * - Flip-flop with reset
     - 64
     - 288.1 um
     - 300 um

The worst distances are those of revision C, and no logic cell lies beyond the reach of any type. In the register file 4 small and 2 full clusters hold 47 spare cells, and its worst distances to a small and to a full cluster are 141.8 um and 285.6 um.

Test patterns
~~~~~~~~~~~~~

``make reve-patterns`` makes revision E's stuck-at patterns from its routed netlist as for revision C (section Stuck-at test patterns). All 12,065 flip-flops are on the eight chains, so the generator takes no flip-flop as unknown for being off a chain. No spare cell is in use, and the faults of the spare cells and their ties are counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision E
   * - Detected by the chain test
     - 94,241
     - 94,174
   * - Detected by capture
     - 321,879
     - 321,930
   * - Proved redundant
     - 713
     - 713
   * - Untestable for a stated cause
     - 15,716
     - 15,724
   * - Aborted
     - 2
     - 2
   * - Undetected
     - 4,611
     - 4,693
   * - Counted faults
     - 437,162
     - 437,236
   * - Faults of the spare cells and their ties, counted apart
     - 4,724
     - 4,876
   * - Fault coverage
     - 95.19 %
     - 95.17 %
   * - Test coverage
     - 95.34 %
     - 95.32 %
   * - Patterns
     - 3,653
     - 3,633
   * - Test cycles, with the chain test of 3,368
     - 6,144,061
     - 6,110,441
   * - Test time at 25 MHz
     - 245.8 ms
     - 244.4 ms

The undetected faults of revision E fall into the same two causes as those of revision C (4,323 and 370, against 4,231 and 380).

Timing, clock and power
~~~~~~~~~~~~~~~~~~~~~~~

Revision E has one layout, judged at each speed grade with that grade's constraints (``signoff/tdp_e80.toml``, ``tdp_e83.toml``, ``tdp_e90.toml``). The columns give the figures of its ``--record`` sign-off runs, port slack on their parasitics, and the clock at three corners on the parasitics of the 11.1 ns judging run (``make reve-judge``, ``make reve-clock-sinks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``re80``, 12.5 and 25.0 ns
     - ``re83``, 12.0 and 24.0 ns
     - ``re90``, 11.1 and 22.2 ns
   * - Sign-off
     - SIGNOFF PASS tdp_e80, 31 checks, ``frozen`` and the budget goal included; release run SIGNOFF PASS, 31 checks, ``record`` included and ``lock`` not applicable, since run 09's checkout has no lock beside it (run 09, at 7c94ad2)
     - SIGNOFF PASS tdp_e83, 31 checks, ``frozen`` and the budget goal included; release run SIGNOFF PASS, 31 checks, ``record`` included and ``lock`` not applicable, since run 09's checkout has no lock beside it (run 09, at 7c94ad2)
     - SIGNOFF PASS tdp_e90, 31 checks, ``frozen`` and the budget goal included; release runs SIGNOFF PASS, 32 checks, ``record`` and ``lock`` included (at 84f11a9), and SIGNOFF PASS, 31 checks, ``record`` included and ``lock`` not applicable (run 09, at 7c94ad2)
   * - Setup slack, ss_100C_1v60; hold slack, ff_n40C_1v95 and ss_100C_1v60
     - +1.064 ns (shift mode, ``cfg_rst_n`` to ``s_axil_awready``); +0.075 and +0.566 ns
     - +1.045 ns; +0.075 and +0.566 ns
     - +0.145 ns; +0.075 and +0.566 ns
   * - Port setup slack at ss_100C_1v60: pixel bus, track stream, AXI4-Lite
     - +2.368, +2.483, +5.381 ns
     - +1.868, +1.983, +4.381 ns
     - +0.968, +1.083, +2.581 ns
   * - Mean clock arrival at the registers, ``clk`` and ``cfg_clk`` (the port budgets' reference)
     - 2.939 and 3.194 ns (ss_100C_1v60), 1.695 and 1.832 ns (tt_025C_1v80), 1.163 and 1.245 ns (ff_n40C_1v95)
     - the same
     - the same
   * - Insertion delay and skew over both clocks, ss_100C_1v60 (revision C)
     - 2.950 to 3.497 ns, 0.547 ns (2.950 to 3.478 ns, 0.528 ns)
     - the same
     - the same
   * - The same at tt_025C_1v80 and ff_n40C_1v95
     - 1.661 to 2.040 ns; 1.116 to 1.396 ns
     - the same
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.95 % and 1.03 %
     - 0.97 % and 1.05 %
     - 1.01 % and 1.10 %
   * - Power on the workload, tt_025C_1v80
     - 185.0 mW
     - 189.7 mW
     - 199.2 mW

Each of the three clock nets with a new sink keeps every wire and gains one branch. The table gives the late arrival over each net's sinks before and after the change, with the register file's two ungated ``cfg_clk`` leaves, which gain no sink, for comparison (``make reve-clock-sinks`` lists every sink at three corners).

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - ss_100C_1v60, before and after
     - tt_025C_1v80, before and after
     - ff_n40C_1v95, before and after
   * - ``clknet_2_1_0_cfg_clk_tap_registers``
     - ``pixel_reset_seen`` alone (the net also drives the buffer of leaves 2 and 3)
     - none, 3.264 ns
     - none, 1.912 ns
     - none, 1.313 ns
   * - ``u_regs._0017_`` (gated, ``IRQ_ENABLE`` byte 0)
     - 6, and ``irq_enable[6]``
     - 3.361 to 3.362 ns, 3.438 to 3.439 ns
     - 1.917 ns, 1.959 to 1.960 ns
     - 1.297 ns, 1.323 ns
   * - ``clknet_leaf_9_clk_tap_east_7``
     - 28, and ``pixel_reset_delayed_n``
     - 3.104 to 3.108 ns, 3.133 to 3.137 ns
     - 1.817 to 1.820 ns, 1.834 to 1.837 ns
     - 1.258 to 1.260 ns, 1.267 to 1.270 ns
   * - ``clknet_leaf_2_cfg_clk_tap_registers``
     - 5
     - 3.474 ns, 3.497 ns
     - 2.029 ns, 2.040 ns
     - 1.390 ns, 1.396 ns
   * - ``clknet_leaf_3_cfg_clk_tap_registers``
     - 7
     - 3.469 to 3.470 ns, 3.493 ns
     - 2.027 ns, 2.038 ns
     - 1.388 to 1.389 ns, 1.394 ns

The latest ``clk`` sink is unchanged at 3.340 ns, and the latest ``cfg_clk`` sink, at 3.497 ns, is 3 ps inside the 3.5 ns limit. The register file's leaves moved 23 ps without a sink of their own, 10 ps of it from the ``inv_6`` that drives ``pixel_reset_seen`` and the rest from the coupling of nets routed again beside the ``cfg_clk`` tree. The gated ``IRQ_ENABLE`` clock moved 76 ps for the 73 um branch to bit 6 and stays 61 ps inside the limit. The clock slew on the changed clock nets is at most 131 ps at tt_025C_1v80 (``u_regs._0017_``), against the limit of 150 ps.

Every net of the change, the 26 routed again and the 3 clock nets, stays under the constraints' 1.0 ns slew limit at every corner on the judging run's parasitics (``make reve-net-slews`` lists every net at three corners). The two weak drivers that revision D overloaded each drive one new gate beside them.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Revision D, ss_100C_1v60
   * - ``u_regs.pixel_reset_seen``
     - the sticky bit, worst at the ``irq`` gate ``u_regs.eco_irq_next``
     - 0.766 ns
     - 0.458 ns
     - 0.319 ns
     -
   * - ``u_regs.pixel_reset_event``
     - the set term
     - 0.559 ns
     - 0.297 ns
     - 0.202 ns
     -
   * - ``u_regs._0121_``
     - the read of ``IRQ_ENABLE``, into the read term of bit 6
     - 0.522 ns
     - 0.306 ns
     - 0.211 ns
     -
   * - ``u_regs._0594_``
     - the ``STATUS`` write strobe, from the ``and3_1`` ``u_regs._1295_``
     - 0.450 ns
     - 0.277 ns
     - 0.203 ns
     - 1.011 ns
   * - ``u_regs._0725_``
     - the end of the interrupt's OR, from the ``a31oi_1`` ``u_regs._1426_``
     - 0.247 ns
     - 0.152 ns
     - 0.111 ns
     - 1.20 ns


Revision F
----------

Revision F is the part to ship. It has revision E's function with two repairs, both seen at the ports, and reads ``ID`` 0x54445005. After an exposure of one or two beats that is followed at once by the next, revision E read the history word of the next exposure's first two beats in the cycle in which that word was written, which the macro leaves undefined, so candidates of rows 1 and 2, columns 1 to 17, could be wrong or missing. Revision F takes that word from the sorter instead. In revision E one read of ``TRACKS`` in an end step could count both a slot that the step made active and one that left the window, and in revision F every read gives the count before or after the step (Specification, section Revision F). Host software needs no change. A driver that sees ``ID`` 0x54445004 or below should not rely on the candidates of rows 1 and 2, columns 1 to 17, of an exposure that follows at once an exposure of one or two beats, nor on the tracks linked from them, nor on a single ``TRACKS`` read taken during an end step.

It is an all-layer change on revision E's routed database, made as ECO round 1 on that layout. It adds 348 cells and resizes, moves or removes none, and the pins, outline, macros, taps and power grid are revision E's, so the pin table of this document holds for it. Every clock net keeps its wires, and eight ``clk`` leaves gain a branch to two new registers each. The 16 new scan flip-flops stand on the chains of their lanes, so the chains hold 1,683, 1,681, 1,681, 1,680, 1,679, 1,679, 1,688 and 310 flip-flops and the load length of the scan protocol is 1,688 shift cycles. The routed DEF has SHA-256 ``d02f86e06167539d...`` and the GDS ``9f1050a2fc173c2b...``.

.. list-table::
   :header-rows: 1

   * - Register
     - Revision E
     - Revision F
   * - ``ID``
     - 0x54445004
     - 0x54445005
   * - ``TRACKS`` bits 6:0 during an end step
     - one read can count a slot made active and one leaving the window together
     - the count before the step or after it

Revision F has one layout, signed off at each speed grade with that grade's constraints (``signoff/tdp_f80.toml``, ``tdp_f83.toml``, ``tdp_f90.toml``). The columns give the figures of its ``--record`` sign-off runs, port slack from ``make revf-path-classes`` on their parasitics, and the clock on the parasitics of the 11.1 ns judging run (``make revf-judge``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rf80``, 12.5 and 25.0 ns
     - ``rf83``, 12.0 and 24.0 ns
     - ``rf90``, 11.1 and 22.2 ns
   * - Sign-off
     - SIGNOFF PASS tdp_f80, 31 checks, ``frozen`` and the budget goal included
     - SIGNOFF PASS tdp_f83, 31 checks, ``frozen`` and the budget goal included
     - SIGNOFF PASS tdp_f90, 31 checks, ``frozen`` and the budget goal included; release run SIGNOFF PASS, 32 checks, ``lock`` and ``record`` included
   * - Setup slack, ss_100C_1v60; hold slack, ff_n40C_1v95 and ss_100C_1v60
     - +1.075 ns (shift mode); +0.077 and +0.568 ns
     - +1.007 ns; +0.077 and +0.568 ns
     - +0.107 ns; +0.077 and +0.568 ns
   * - Port setup slack at ss_100C_1v60: pixel bus, track stream, AXI4-Lite
     - +2.121, +2.486, +5.390 ns
     - +1.621, +1.986, +4.390 ns
     - +0.721, +1.086, +2.590 ns
   * - Insertion delay and skew over both clocks, ss_100C_1v60 (revision E)
     - 2.961 to 3.498 ns, 0.536 ns (2.950 to 3.497 ns, 0.547 ns)
     - the same
     - the same
   * - The same at tt_025C_1v80 and ff_n40C_1v95
     - 1.662 to 2.041 ns; 1.116 to 1.396 ns
     - the same
     - the same
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.96 % and 1.04 %
     - 0.98 % and 1.06 %
     - 1.02 % and 1.10 %
   * - Power on the workload, tt_025C_1v80
     - 185.9 mW
     - 190.6 mW
     - 200.2 mW
   * - Stuck-at patterns: count, fault and test coverage, test time at 25 MHz (``make revf-patterns``)
     - 3,798; 95.18 % and 95.34 %; 256.7 ms
     - the same
     - the same

The pixel bus keeps 0.25 ns less than in revision E, because each lane's copy of ``px_valid`` takes the two new gates.

Compact derivative
------------------

The compact derivative ``tdps`` is a second hard block with revision E's function in a smaller outline. It is laid out from revision E's RTL at 65 % utilization and reads ``ID`` 0x54445004, as revision E does. Firmware written for revision E runs on it unchanged. It is told apart from revision E by its LEF, GDS, hand-off views and pattern set. The Specification, section Compact derivative, gives its floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision E
     - Compact derivative
   * - Die
     - 3,275.66 um x 2,184.16 um, 7.155 mm2
     - 2,729.18 um x 1,819.68 um, 4.966 mm2
   * - Core margin, sides and top and bottom
     - 16.1 um and 10.88 um
     - 16.1 um and 10.88 um
   * - Utilization, cells and macros over the core
     - 45.55 % placed
     - 66.11 % placed, 66.98 % routed
   * - Macros
     - two rows of four history macros along the south edge, the link store in the east region
     - three rows of three against the west edge, the link store in row 2's east column, turned R180
   * - Scan chains, pixel domain and register domain
     - 1,679 to 1,680, and 310
     - 1,687 each, and 314
   * - Spare cells
     - 808 in 119 clusters, spare flip-flops on their ties
     - 684 in 103 clusters, 58 spare flip-flops clocked and on the chains

The routed layout that is signed off is ``build/tdps/a/eco/final.def`` and ``final.gds`` (``make eco ECO_REVISION=tdps``).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every port keeps its edge and its order. Positions are from the die's southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
     - Layers
   * - West
     - ``px_data[59:0]`` (lanes 0 to 4) with ``px_valid`` and ``px_sof`` between lanes 3 and 4, beside read channel 1
     - 506.26 to 700.23 um from the south edge
     - met3 and met1, alternating
   * - West
     - ``px_data[95:60]`` (lanes 5 to 7), beside the north read channel
     - 1,637.78 to 1,806.93 um from the south edge
     - met3 and met1, alternating
   * - East
     - ``trk_data[31:0]``, ``trk_last``, ``trk_ready``, ``trk_valid``
     - 812.26 to 916.30 um from the south edge, beside the link store
     - met3
   * - North
     - ``s_axil_`` ports and ``irq``
     - 1,365.05 to 2,462.15 um from the west edge
     - met2
   * - South
     - ``clk``, ``cfg_clk``
     - 25.53 um (``clk``) and 27.83 um (``cfg_clk``) from the southeast corner
     - met2
   * - South
     - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 43.9 to 398.1 um from the southeast corner
     - met2

The supply pins are the 33 met5 straps of each net, 4.8 um wide at a pitch of 54.4 um for each net, each with a pin 4 um long at the west and at the east edge (66 pins of ``VDD`` and 66 of ``VSS``). The chip's grid joins them at both edges, as for ``tdp``.

Scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Chains 0 to 6 hold the 11,755 pixel-domain flip-flops of revision E and the 54 pixel-domain spare flip-flops, 1,687 flip-flops each, and chain 7 holds the 310 register-domain flip-flops and the 4 spare flip-flops of the register file's two full clusters, 314 in all. The longest chain is 1,687, so a load takes 1,687 shift cycles, and the chain test of the Interface, section Scan, takes 2 x 1,687 + 8 = 3,382 cycles, 135.3 us at 25 MHz. A pattern, one load and one capture cycle, takes 1,688 cycles, 67.5 us. The spare flip-flops are clocked by their domain's clock, hold their data and reset on their cluster's tie and take part in every load and unload.

Timing, clock and power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are those of the derivative's ``--record`` runs at commit 6133ccb (``runs/tdps_signoff.txt``), and the clock's are those of ``make eco-clock-corners ECO_REVISION=tdps`` on the parasitics of the 11.1 ns run, beside revision E's on the parasitics of its 11.1 ns judging run. The 12.5 ns run, made after the other two on the same layout, gives SIGNOFF PASS with +1.583 ns of setup slack, 0.46 % and 0.42 % of IR drop and 188.8 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision E
     - Compact derivative
   * - Insertion delay and skew over both clocks, ss_100C_1v60
     - 2.950 to 3.497 ns, 0.547 ns
     - 2.761 to 3.302 ns, 0.540 ns
   * - The same at tt_025C_1v80
     - 1.661 to 2.040 ns
     - 1.625 to 1.886 ns, 0.261 ns
   * - The same at ff_n40C_1v95
     - 1.116 to 1.396 ns
     - 1.089 to 1.291 ns, 0.201 ns
   * - Setup slack, ss_100C_1v60, at 12.0 and at 11.1 ns
     - +1.045 and +0.145 ns
     - +1.083 and +0.183 ns
   * - Hold slack, ff_n40C_1v95
     - +0.075 ns
     - +0.070 ns
   * - Static IR drop, ``VDD`` and ``VSS``, at 12.0 and at 11.1 ns
     - 0.97 % and 1.05 %; 1.01 % and 1.10 %
     - 0.47 % and 0.43 %; 0.51 % and 0.46 %
   * - Power on the workload, tt_025C_1v80, at 12.0 and at 11.1 ns
     - 189.7 and 199.2 mW
     - 193.7 and 203.5 mW

The derivative's clock arrives up to 0.195 ns earlier than revision E's at the slow corner, so a chip that places both balances its receiver and link blocks against each block's own figures. Its IR drop is half of revision E's, because its met5 straps are 4.8 um wide at half the pitch. The port slack by class and the mean clock arrival at the port registers, which the port budgets count from, were not measured for the derivative, and its hand-off views, from which the chip would read its port timing, are not made yet.

For the chip, the derivative differs from revision E in its outline and pin positions, its supply straps, its clock arrivals above, its scan chain lengths and its pattern set. Its function, ports, registers, ``ID``, resets, modes and port budgets are revision E's.

Clocks
------

The block has two clocks, the pixel clock ``clk`` and the register clock ``cfg_clk`` at half its frequency. The periods of each revision are given in the Specification, section Clocks, resets and modes. Both clocks must come from the ASIC's clock generator with their rising edges aligned at the block's pins, so that every rising edge of ``cfg_clk`` falls on a rising edge of ``clk``. The block times the paths between them as synchronous paths and contains no synchroniser for them, and its hand-off Liberty relates the two clock pins by no arc, so chip-level timing on the views does not check their alignment. The table gives the offset by which ``cfg_clk`` may arrive at its pin after or before ``clk`` in revision F, the worst slack of the paths between the two clocks in each grade's sign-off run, taken at each sign-off corner (``make revf-path-classes``). A later ``cfg_clk`` eats the hold slack from ``clk`` to ``cfg_clk`` and the setup slack from ``cfg_clk`` to ``clk``, an earlier one the other two.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``cfg_clk`` later than ``clk``, ss_100C_1v60
     - ``cfg_clk`` later, ff_n40C_1v95
     - ``cfg_clk`` earlier than ``clk``, ss_100C_1v60
     - ``cfg_clk`` earlier, ff_n40C_1v95
   * - ``rf80``, 12.5 ns
     - 0.668 ns (hold, ``clk`` to ``cfg_clk``)
     - 0.077 ns (hold, ``u_regs.store_data[21]`` to ``read_data[21]``)
     - 1.131 ns (hold, ``cfg_clk`` to ``clk``)
     - 0.304 ns (hold, ``u_regs.committed_set[89]`` to ``set_hypotheses[27]``)
   * - ``rf83``, 12.0 ns
     - 0.668 ns
     - 0.077 ns
     - 1.006 ns (setup, ``clk`` to ``cfg_clk``)
     - 0.304 ns
   * - ``rf90``, 11.1 ns
     - 0.668 ns
     - 0.077 ns
     - 0.106 ns (setup, ``u_px_reset.stage1`` to ``u_regs.read_data[2]``)
     - 0.304 ns

The offset therefore stays within 0.077 ns late and 0.304 ns early at 12.5 and 12.0 ns, and within 0.077 ns late and 0.106 ns early at 11.1 ns. The slacks already include the constraints' uncertainties and derates. Each clock must run while the reset of its domain is low. In scan shift the tester drives both clock pins with the 25 MHz shift clock.

The clock pins are on the south edge at the southeast corner, beside the clock generator, and are characterised for a ``sky130_fd_sc_hd__clkbuf_8`` driver.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is the late arrival of the rising edge at every register and macro clock pin (12,062 flip-flops and 18 macro pins), measured from the ``clk`` and ``cfg_clk`` pins with the ``clkbuf_8`` driver and the 5% late derate of the constraints. Skew is the spread of these arrivals. The Specification limits both at the slow corner to 3.5 ns and 0.6 ns over both clocks. The table gives run 04 at each corner on the parasitics that sign-off extracted (``make clock-corners``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Pins
     - Insertion delay
     - Skew
   * - ss_100C_1v60
     - ``clk``
     - 11,772
     - 2.952 to 3.305 ns
     - 0.353 ns
   * - ss_100C_1v60
     - ``cfg_clk``
     - 308
     - 3.243 to 3.465 ns
     - 0.222 ns
   * - ss_100C_1v60
     - both
     - 12,080
     - 2.952 to 3.465 ns
     - 0.513 ns
   * - tt_025C_1v80
     - ``clk``
     - 11,772
     - 1.661 to 1.922 ns
     - 0.261 ns
   * - tt_025C_1v80
     - ``cfg_clk``
     - 308
     - 1.867 to 2.027 ns
     - 0.160 ns
   * - tt_025C_1v80
     - both
     - 12,080
     - 1.661 to 2.027 ns
     - 0.366 ns
   * - ff_n40C_1v95
     - ``clk``
     - 11,772
     - 1.115 to 1.342 ns
     - 0.227 ns
   * - ff_n40C_1v95
     - ``cfg_clk``
     - 308
     - 1.269 to 1.390 ns
     - 0.121 ns
   * - ff_n40C_1v95
     - both
     - 12,080
     - 1.115 to 1.390 ns
     - 0.274 ns

The 90 MHz revision keeps every clock wire of run 04. On the parasitics of its own sign-off run the figures are the table's within 1 ps, except that the latest ``clk`` arrival at ss_100C_1v60 is 3.326 ns (skew 0.374 ns for ``clk`` alone), because nets routed again by its ECO round cross some clock wires of the linker (``make eco-clock-corners ECO_REVISION=r90``). Over both clocks it reads 2.952 to 3.465 ns with 0.513 ns of skew at the slow corner, 1.661 to 2.027 ns at the typical and 1.115 to 1.389 ns at the fast corner.

The flow's own figure for run 04 (``make clock-report-routed``, slow corner, parasitics of the flow's extraction) is 2.889 to 3.303 ns with 0.414 ns of skew over both clocks, and 3.062 to 3.232 ns for ``cfg_clk``. On sign-off's parasitics ``cfg_clk`` arrives about 0.2 ns later and ``clk`` nearly as before, and the chip must balance to the figures of the table.

The receiver and link blocks must balance their trees to these insertion delays, because the port budgets count from the mean clock arrival at the block's registers (see Port timing). A block whose launching or capturing registers see the clock earlier or later than that mean gains or loses the difference on the ports between the two blocks.

Resets
------

``rst_n`` resets the pixel domain and ``cfg_rst_n`` the register domain. Both are active low and may change at any time, because each enters its domain through a two-stage synchroniser that asserts and releases the reset on that domain's clock. A reset must be held low over at least two rising edges of its clock to be seen reliably. The timing of entry into and exit from reset is given in the Interface, section Clocks and resets.

At power-up the resets are sequenced as follows.

1. Start ``clk`` and ``cfg_clk`` with ``rst_n`` and ``cfg_rst_n`` low, and hold both resets low over at least two rising edges of their clocks.
2. Release ``cfg_rst_n``. Program the staging registers and commit them (see Programming).
3. Release ``rst_n``.
4. Start the exposures. The first exposure that delivers all 512 beats fills the history store. It gives no candidates and its closing report has the fill bit set.

Steps 2 and 3 may be taken in either order, provided the commit is made before the first ``px_sof`` that should use the new configuration. Either reset may later be asserted alone, at any time and in mid-traffic. The table gives what each reset does at the ports, and the Interface, section Resets, gives the full outcome.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pixel bus and track stream
     - AXI4-Lite port and ``irq``
     - State kept
   * - ``rst_n`` alone
     - Beats are ignored until the first ``px_sof`` after release, which starts exposure 0 in fill mode. ``trk_valid`` is low, and every report not yet taken is discarded.
     - Transfers go on. Pixel-domain registers read their reset values, and link-store reads return SLVERR. ``irq`` goes low, because the status bits are cleared.
     - Staging and committed configuration, ``IRQ_ENABLE`` and the generation
   * - ``cfg_rst_n`` alone
     - Exposures and reports go on. The first exposure whose ``px_sof`` beat is registered after the register domain enters reset (Interface, section Clocks and resets) uses the default configuration.
     - The ready signals are low, a transfer in progress is abandoned and ``irq`` is low. The configuration, ``IRQ_ENABLE`` and the generation return to their reset values.
     - Status bits, counters, track slots, queues and exposure records
   * - both
     - As for ``rst_n`` alone
     - As for ``cfg_rst_n`` alone
     - No register state

No port accepts a transfer while the logic behind it is in reset. The pixel bus ignores beats and ``trk_valid`` stays low while the pixel domain is in reset, and the AXI4-Lite ready signals stay low while the register domain is in reset. A link-store read in a pixel-domain reset returns 0 with SLVERR. A transfer in the first cycle after a reset ends is accepted as usual. In ``test_mode`` the synchronisers are bypassed and the reset pins clear the flip-flops directly.

Port timing
-----------

The budgets below are the delays outside the block, counted from the clock edge at the mean arrival of that clock at the block's registers. The constraints take as the reference of each budget the clock pin of the register that lies nearest that mean over the three corners. The block meets its setup time with the rest of the period. Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input
     - Output
   * - ``px_valid``, ``px_sof``, ``px_data``
     - ``func``
     - ``clk``
     - 4.8 ns
     -
   * - ``trk_ready``
     - ``func``
     - ``clk``
     - 5.4 ns
     -
   * - ``trk_valid``, ``trk_data``, ``trk_last``
     - ``func``
     - ``clk``
     -
     - 5.4 ns
   * - ``s_axil_`` inputs and outputs
     - ``func``
     - ``cfg_clk``
     - 12.0 ns
     - 12.0 ns
   * - ``irq``
     - ``func``
     - ``cfg_clk``
     -
     - 5.4 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``func``
     - ``clk``, and ``cfg_clk`` for chain 7
     - 4.8 ns
     - 5.4 ns
   * - every port except the clocks
     - ``shift``
     - ``clk`` or ``cfg_clk``, by domain
     - 16.0 ns
     - 16.0 ns

The mean arrival is taken midway between the early and late arrival of the rising edge, over the flip-flop clock pins of each clock (11,754 for ``clk`` and 308 for ``cfg_clk``), with macros and clock gates left out. The figures below are those of run 04 on sign-off's parasitics, and of the 90 MHz revision on the parasitics of its own sign-off run. They hold in both modes, and sign-off's clock check reads the same means within 3 ps for every revision.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, run 04 and 83.3 MHz
     - ``cfg_clk``, run 04 and 83.3 MHz
     - ``clk``, 90 MHz
     - ``cfg_clk``, 90 MHz
   * - ss_100C_1v60
     - 2.933 ns
     - 3.179 ns
     - 2.935 ns
     - 3.177 ns
   * - tt_025C_1v80
     - 1.691 ns
     - 1.825 ns
     - 1.692 ns
     - 1.824 ns
   * - ff_n40C_1v95
     - 1.161 ns
     - 1.242 ns
     - 1.162 ns
     - 1.242 ns

At the slow corner, for example, the pixel bus must therefore be valid at the pins about 2.93 + 4.8 = 7.7 ns after the rising edge at the ``clk`` pin. Inputs are characterised for a ``sky130_fd_sc_hd__buf_4`` driver and outputs for a 20 fF load. At 80 MHz the pixel bus budget leaves 7.7 ns inside the block, 7.2 ns at 83.3 MHz and 6.3 ns at 90 MHz. In ``func``, ``rst_n`` and ``cfg_rst_n`` are asynchronous and have no budget. Inside the block each reaches only the first stage of its synchroniser, over a wire bounded at 5.0 ns. In ``shift`` they clear the flip-flops directly and are timed like the other inputs.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position
     - Layers
     - Pins
   * - West
     - ``px_data[47:0]`` (lanes 0 to 3), then ``px_valid`` and ``px_sof``, then ``px_data[95:48]`` (lanes 4 to 7), in bit order from south to north
     - Across the height of the read channel, 1.29 um apart on average
     - met3 and met1, alternating
     - 98
   * - East
     - ``trk_valid``, ``trk_ready``, ``trk_data[31:0]``, ``trk_last``
     - Within 100 um of the link store's mid-height
     - met3
     - 35
   * - North
     - ``s_axil_`` ports and ``irq``
     - From the middle of the edge to 40 um from the northeast corner
     - met2
     - 113
   * - South
     - ``clk``, ``cfg_clk``
     - 26.9 um (``clk``) and 29.2 um (``cfg_clk``) from the southeast corner
     - met2
     - 2
   * - South
     - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 40 to 400 um from the southeast corner
     - met2
     - 20

On the outline of run 04 (3,275.66 um x 2,184.16 um) the pixel pins lie between 506.3 and 631.2 um from the south edge. The track stream pins lie between 1,363.1 and 1,432.4 um, below the link store's mid-height at 1,462.3 um. The exact positions of the pins are in the LEF view. Signals inside the block use met1 to met4, and its power grid uses met4 and met5, so chip-level wires are routed round the block and not over it.

Power
-----

The block has one supply, with the nets ``VDD`` and ``VSS``. Its supply pins are the ends of horizontal met5 straps, 3.2 um wide, which reach both the west and the east edge. The straps of each net are 108.8 um apart, and the two nets alternate every 54.4 um. Each strap has a pin on met5 at each end, which gives 20 straps and 40 pins for each net on the outline of run 04. The chip's grid must join every strap at both edges, because the block's drop figures assume that each strap is fed from both ends. The estimated current and the derivation of the straps are given in the Specification, section Power.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the power on the testbench's sustained workload (7,040 cycles at the revision's period), at the typical corner (tt_025C_1v80, 1.80 V), with extracted parasitics. Glitch power is not counted, because the activity comes from a simulation without cell delays. Sign-off adds 8 mW to each SRAM macro over what its Liberty view gives, and the macro figures are estimates, because the view is typical only.

.. list-table::
   :header-rows: 1

   * - Part
     - Run 04, 12.5 ns
     - 83.3 MHz revision, 12.0 ns
     - 90 MHz revision, 11.1 ns
   * - Clock network
     - 20.9 mW
     - 21.8 mW
     - 23.6 mW
   * - Flip-flops
     - 41.8 mW
     - 43.5 mW
     - 47.1 mW
   * - Combinational logic
     - 9.9 mW
     - 10.3 mW
     - 11.2 mW
   * - SRAM macros, from their Liberty view
     - 40.2 mW
     - 41.8 mW
     - 45.2 mW
   * - SRAM macros, 9 x 8 mW added
     - 72.0 mW
     - 72.0 mW
     - 72.0 mW
   * - Total
     - 184.8 mW, 102.7 mA at 1.80 V
     - 189.5 mW, 105.3 mA at 1.80 V
     - 199.0 mW, 110.6 mA at 1.80 V

Static IR drop
~~~~~~~~~~~~~~

Sign-off analyses the static drop at that power, with every met5 strap end held at the supply. The figures are the block's share of the 3% limit of each rail. The chip's drop up to the strap ends adds to them and must stay within the rest of the limit. With the 90 MHz revision, whose drop is the largest, that leaves 1.90% (34.3 mV) on ``VSS`` and 1.99% (35.8 mV) on ``VDD`` at 1.80 V.

.. list-table::
   :header-rows: 1

   * - Rail
     - Revision
     - Drop
     - Share of 1.80 V
   * - ``VDD``
     - Run 04
     - 17.2 mV
     - 0.95%
   * - ``VSS``
     - Run 04
     - 18.6 mV
     - 1.03%
   * - ``VDD``
     - 83.3 MHz revision
     - 17.5 mV
     - 0.97%
   * - ``VSS``
     - 83.3 MHz revision
     - 19.0 mV
     - 1.05%
   * - ``VDD``
     - 90 MHz revision
     - 18.2 mV
     - 1.01%
   * - ``VSS``
     - 90 MHz revision
     - 19.7 mV
     - 1.10%

The largest drop of each rail lies at the history macro of lane 5, at (1,893.85 um, 841.33 um).

Scan
----

The scan ports are specified in the Interface, section Scan. The chip's test controller drives ``scan_en`` and ``test_mode``, and both must be held at 0 in functional use.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk`` and ``cfg_clk`` at their functional periods
   * - Shift
     - 1
     - 1
     - Both at 25 MHz from the tester

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. The chain order is part of the delivered netlist, and the lengths below are those of run 04, which ``make scan-shift`` shifts through.

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
     - Flip-flops
   * - 0 to 5
     - ``clk``
     - 1,679 each
   * - 6
     - ``clk``
     - 1,680
   * - 7
     - ``cfg_clk``
     - 308
   * - Total
     -
     - 12,062

All 12,062 flip-flops of the run 04 netlist are scan flip-flops on the chains, and their scan enables are driven from ``scan_en`` through a buffer tree of even polarity. That includes the two stages of each reset synchroniser, which take the reset pin at their data input and sit on chain 6 (``rst_n``) and chain 7 (``cfg_rst_n``). No flip-flop is left off a chain.

The netlist holds 86 clock gates, all ``sky130_fd_sc_hd__sdlclkp_4`` behind ``tdp_clock_gate``. The test enable (``SCE``) of every gate is driven from ``scan_en`` through the same buffer tree, so every gate passes the clock while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Gates
     - Clock
     - Count
   * - Matched filter and peak detector
     - ``clk``
     - 2
   * - Linker slots (position, velocity, state and record shadow of each slot)
     - ``clk``
     - 64
   * - Link-store read data, held in the register block for AXI4-Lite
     - ``clk``
     - 1
   * - Staging register bytes
     - ``cfg_clk``
     - 14
   * - Write address, write data, committed set, read address and read data of the register block
     - ``cfg_clk``
     - 5
   * - Total
     -
     - 86

Stuck-at test patterns
~~~~~~~~~~~~~~~~~~~~~~

Revision C is delivered with stuck-at test patterns for the protocol of the Interface, section Scan: a chain test, then loads, single capture cycles on both clocks at once and unloads, with ``test_mode``, ``rst_n`` and ``cfg_rst_n`` held at 1 and the SRAM macros' read data unknown. ``make patterns`` makes them with the project's own generator (``atpg/``) from revision C's routed netlist and puts them, with their report and fault list, into ``patterns/`` of each set of revision C's views. They are not kept in the repository. Revisions A and B have no patterns.

The fault list holds a stuck-at-0 and a stuck-at-1 fault on every pin of every standard cell of the routed netlist, fill, taps, decap and diodes excepted, and on every bit of the macros' pins. The 4,724 faults of the spare cells and their ties can't be tested, since every input is tied and every output open, and are counted apart. The figures below are those of ``make patterns`` on the routed netlist of revision C (``runs/revc_patterns.rst``).

A metal-only change that puts spare cells to use marks them in the spare map (columns ``used`` and ``connections``), and the generator is then given that map (``make atpg ATPG_SPARE_MAP=FILE``). A spare cell in use is modelled like any other cell and its faults are counted, together with its cluster's tie cell when it still reads a tie net. The run stops if a cell marked used is still tied, if a spare cell is in use without being marked, or if a connection differs from the map. A spare flip-flop in use stays on no chain, with its scan enable on the tie, because joining a chain by metal would change the chain lengths and the protocol of the Interface. Its state is taken as unknown (X) in every pattern, so its captured value is never observed, and a fault that only it could show or control is counted as untestable. Any other flip-flop that is on no chain stops the run.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
     - Meaning
   * - Detected by the chain test
     - 94,241
     - Seen at a scan output when the chain test is simulated with the fault, which includes the scan data and scan enable pins, the clock trees and the buffers between flip-flops
   * - Detected by capture
     - 321,879
     - Seen at a compared bit of an unload or a functional output
   * - Proved redundant
     - 713
     - No pattern can show the fault in capture, proved by a SAT query with macro outputs and held pins left free, and shift can't reach the fault site
   * - Untestable for a stated cause
     - 15,716
     - Held by the protocol (9,642 on the reset and ``test_mode`` pins and their trees), on the macros' pins (2,214), seen only at macro inputs (2,044), needing known macro outputs (1,673), and 143 others (tied, open output, no path to an observed point)
   * - Aborted
     - 2
     - The SAT query ran out of its budget
   * - Undetected
     - 4,611
     - Mostly scan enable stuck-at 0 on flip-flops whose functional data during the chain test is unknown (4,231), and 380 proved untestable in capture but reachable in shift
   * - Fault coverage
     - 95.19 %
     - Detected over all 437,162 counted faults
   * - Test coverage
     - 95.34 %
     - Detected over the counted faults less the proved redundant ones

The set has 3,653 patterns. The chain test takes 3,368 shift cycles and each pattern 1,681 (1,680 of load and unload and one capture), so the test takes 6,144,061 cycles, 245.8 ms at 25 MHz.

Pattern file
~~~~~~~~~~~~

The stuck-at patterns of a netlist are delivered as one text file, which the tester program is made from and which ``make patterns-replay`` replays on the netlist. The protocol that the file describes is given in the Interface, section Scan. The file holds one record a line, and each record starts with its keyword. A line that starts with ``#`` is a comment. A bit string has one character a cycle or a port bit, with character k for shift cycle k, counting from 0.

.. list-table::
   :header-rows: 1

   * - Record
     - Content
   * - ``format tdp-scan 1``
     - The format and its version. It comes first.
   * - ``chains 8 length L``
     - The number of chains and L, the length of the longest chain, which is the number of shift cycles of a load.
   * - ``chain C N``
     - One for each chain C (0 to 7), with N, its number of flip-flops. N must equal the length of chain C in the netlist's scan order.
   * - ``inputs NAME ...``
     - The functional input bits in the order of the ``pi`` strings, each named as the port bit, such as ``px_data[3]``, or as the port alone for a 1-bit port, such as ``px_valid``. Every functional input bit is named once.
   * - ``outputs NAME ...``
     - The functional output bits in the order of the ``po`` strings, named in the same way. Every functional output bit is named once.
   * - ``chaintest CYCLES``
     - The length of the chain test in shift cycles (2L+8).
   * - ``chaintest_in C BITS``
     - One for each chain, CYCLES characters 0 or 1, the bit that ``scan_in[C]`` takes on each cycle of the chain test.
   * - ``chaintest_out C BITS``
     - One for each chain, CYCLES characters 0, 1 or X, the bit expected on ``scan_out[C]`` at the strobe of each cycle. The first L are X.
   * - ``pattern P``
     - Starts pattern P. Patterns are numbered from 0 without gaps.
   * - ``load C BITS``
     - One for each chain, L characters 0 or 1, the bit that ``scan_in[C]`` takes on each shift cycle of the pattern's load. A chain of N flip-flops takes L-N fill bits first.
   * - ``pi BITS``
     - One character 0 or 1 for each name of ``inputs``, the values held on the functional inputs from the first shift cycle of the load to the end of the capture cycle.
   * - ``po BITS``
     - One character 0, 1 or X for each name of ``outputs``, the values expected at the strobe of the capture cycle.
   * - ``unload C BITS``
     - One for each chain, L characters 0, 1 or X, the bit expected on ``scan_out[C]`` on each shift cycle of the next load, which is the state that the pattern captured. A chain of N flip-flops has X from character N on, because its output then shows the next load. After the last pattern, one more load of any value unloads it.
   * - ``end``
     - Ends the pattern. Every pattern has all eight ``load`` and ``unload`` records, one ``pi`` and one ``po``, in any order before its ``end``.

An X stands for a value that the pattern set does not predict, which is never compared. Every bit that depends on the SRAM macros' read data, or on the state of a flip-flop on no chain, is X.

The replay drives the file on the routed netlist in the simulator and compares every bit that is not X. It runs the chain test on its own and the patterns in slices (``REPLAY_SLICE``, 100 by default), each slice starting with a load of its first pattern, at most four simulator processes at a time. ``make patterns-replay REPLAY_NETLIST=NETLIST PATTERNS=FILE REPLAY_DIR=FOLDER`` fails unless every slice gives ``PATTERNS PASS``, and lists each slice's verdict with the sums in FOLDER/replay.txt. A file that breaks one of the rules above fails the replay.


Hand-off views
--------------

The views of a revision are built by make from its routed database, and each set is written to a folder of its own.

.. list-table::
   :header-rows: 1

   * - Revision
     - Database
     - Functional constraints
     - Views
     - Make target
   * - ``r80``
     - ``build/layout``
     - ``constraints/tdp_func.sdc``
     - ``build/views/r80``
     - ``make views-80``
   * - ``r83``
     - ``build/eco``
     - ``eco/constraints/tdp_func.sdc``
     - ``build/views/r83``
     - ``make views-83``
   * - ``r90``
     - ``build/eco90``
     - ``eco/r90/constraints/tdp_func.sdc``
     - ``build/views/r90``
     - ``make views-90``
   * - ``rb80``, ``rb83``, ``rb90``
     - ``build/ecob``
     - those of ``r80``, ``r83`` and ``r90``
     - ``build/views/rb80`` and so on
     - ``make views-b``
   * - ``rc80``, ``rc83``, ``rc90``
     - ``build/ecoc``
     - those of ``r80``, ``r83`` and ``r90``
     - ``build/views/rc80`` and so on, with ``spare_map.csv``, ``version_ties.rst`` and, after ``make patterns``, ``patterns/``
     - ``make views-c``

Every revision uses ``constraints/tdp_shift.sdc`` for scan shift, and ``make views`` builds the three sets of revision A.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners
   * - GDS
     - Full layout with the macros merged
     -
   * - LEF
     - Outline, pins, and obstructions over the whole outline on every layer up to met5
     -
   * - Liberty
     - Timing model of the ports
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - Netlist
     - Verilog with the stitched scan chains and the macros as instances
     -
   * - SPEF
     - Extracted parasitics
     - RC max, nominal and min
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
     -
   * - Database
     - Routed database and its DEF
     -

The SRAM macro has a typical timing view only. The block's slow and fast views use it as it is, so any figure that depends on a macro arc is an estimate.

Each Liberty view is written in a session with only its own corner loaded, from the functional constraints without the port drivers. The SPEF is extracted from the DEF as in sign-off, with the kit's nominal via resistances at every corner.

The LEF and Liberty views are kept in ``views/r80``, ``views/r83``, ``views/r90`` and the folders of revisions B and C (``make views-copy-80``, ``-83``, ``-90``, ``-b80`` and so on), together with a manifest that gives the size and SHA-256 of every view of the revision. Sign-off compares the kept LEF and Liberty views with a rebuild.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The hand-off SDC stands alone. It holds the project's constraints of its mode with every sourced file inlined, and it propagates the clocks. Where the project's constraints count a port budget from the mean clock arrival at the registers, which is found at each corner on the built tree, the hand-off SDC names the clock pin of one register instead, the one nearest that mean over the three corners. A comment above each of these pins gives its distance from the mean at each corner. At the fast corner the pin of ``clk`` lies about 18 ps from the mean, so port slacks there differ from sign-off's by that much. For the 80 MHz and 83.3 MHz revisions the worst slacks still agree, because no port path is the worst at any corner. At 11.1 ns the worst functional setup path at the typical and fast corners is a port path, and one reference register for all three corners read it up to 17.1 ps lower than sign-off. The 90 MHz revision and revisions B and C therefore have one hand-off SDC for each corner and mode (``tdp_top_func_ss_100C_1v60.sdc`` and so on), each written with its own corner alone loaded, so that the register named is the one nearest the mean at that corner, and ``make views-check-90`` reads back at 0.0 ps.

``make views-check`` reads each hand-off SDC back with the hand-off netlist and SPEF, in one session for each corner and mode, and compares it with the same session on the project's constraints. It fails when a worst setup or hold slack differs by more than 5 ps, when the constraints that the timer holds differ in anything but those reference pins, or when a figure cannot be read. ``make views-signoff-check-80`` (and ``-83``, ``-90``) compares the hand-off worst slacks with the revision's sign-off report in the same way, and fails unless that report judged the DEF of the views. ``make views-check-cases`` runs the failing cases in ``tests/cases/views``.

Programming
-----------

The configuration registers ``FILTER_COEF``, ``THRESHOLD``, ``GATE``, ``TRACK_CONFIG`` and ``HYPOTHESES`` are staging registers. Writing them changes nothing in the pipeline. A write of 1 to ``CONTROL`` bit 0 commits all of them together and counts up the generation in ``COMMITTED``. The first exposure whose ``px_sof`` beat is registered after the commit uses the new set for all of its processing, and its closing report carries the generation it used. The staging registers keep their values after a commit, so a later commit of a partial update carries the unchanged registers along. ``IRQ_ENABLE`` is not staged and acts at once.

The example below sets the filter, threshold and gate after the register-domain reset, enables two interrupts and commits.

::

   write 0x010 0x00FC0C20    FILTER_COEF   c = 32, e = 12, k = -4
   write 0x014 0x000005DC    THRESHOLD     T = 1500
   write 0x018 0x00000028    GATE          G = 2.5 pixels
   write 0x00C 0x00000006    IRQ_ENABLE    framing_error, dropped
   write 0x004 0x00000001    CONTROL       commit
   read  0x024               COMMITTED     reads 0x00000001

When ``irq`` is raised, the handler reads ``STATUS`` and writes back the bits it has handled, which clears them. A counter is cleared by any write to it, whatever its ``wstrb``.

::

   read  0x008               STATUS        reads 0x00000002
   write 0x008 0x00000002    STATUS        clear framing_error
   read  0x044               FRAMING_ERRORS
   write 0x044 0x00000000    FRAMING_ERRORS cleared

The candidate lists are read through the link-store window. ``LIST0_INFO`` describes the list of the last even exposure, at 0x800 onwards, and ``LIST1_INFO`` that of the last odd one, at 0xA00 onwards. The record of slot s is at 0xC00 + 8s.

::

   read  0x054               LIST0_INFO    reads 0x8005002A, valid, 5 entries, exposure 42
   read  0x800 to 0x810      the five list words of exposure 42
