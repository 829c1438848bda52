ECO rounds of the 83.3 MHz revision
===================================

The 83.3 MHz revision (``clk`` 12.0 ns, ``cfg_clk`` 24.0 ns, scan shift unchanged at 40 ns) is made by timing ECO rounds on the routed database of run 04 (layout commit 13953a7, routed DEF SHA-256 ``3c58e1015577e005...``). The RTL, floorplan, pins, macros, power grid, clock tree and scan order are frozen. All rounds together may add, resize, move or remove at most 4% of run 04's standard cells: 53,807 cells, with fill and tap cells left out, so at most 2,152 cells. A cell is counted once however many rounds touch it.

A round is the file ``eco/roundN.mk`` (its constraints and, where given, a list of edits), run by ``make eco`` as a stage of its own in ``build/eco/roundN``. Each round times its start at both corners and in both modes, on sign-off's parasitics where sign-off judged that start, and repairs only where a check misses, with unchanged cells held in place. The revision is signed off with ``make signoff-eco`` (``signoff/tdp_eco.toml``: the locked limits unchanged, the revision's constraints and goals on both periods). While no round changes a cell, the configuration has no ``[frozen]`` table and no change-budget goal, since the revision's layout is run 04's and sign-off's ``frozen`` check compares a changed layout with its start. Both return, against run 04, with the first round that changes a cell.

Round table
-----------

Slack in ns. Setup is at ss_100C_1v60; the functional mode binds, and the shift mode is timed in every round too. The figures are sign-off's, with the flow's own in parentheses.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS / TNS, ss
     - Hold WNS, ff
     - Hold WNS, ss
     - Added / resized / moved / removed
     - Total against 4%
     - Equivalence
     - Sign-off
     - Insertion delay / skew
   * - 1
     - +0.816 / 0 (+0.642 / 0)
     - +0.066 (+0.137)
     - +0.579 (+0.527)
     - 0 / 0 / 0 / 0
     - 0 of 53,807 (0.00%)
     - ``make eqcheck-eco``: equivalent, complete proof
     - PASS (release run of release 1.0.1)
     - 2.889 to 3.303 ns / 0.414 ns

Round 1
-------

Run 04 meets every check at 12.0 ns and 24.0 ns, so round 1 changes nothing and its routed DEF is run 04's, byte for byte. No report calls for a change. The margin of each path class, on the revision's sign-off parasitics (``make eco-path-classes``):

.. list-table::
   :header-rows: 1

   * - Path class
     - Slack, ns
     - Worst path
   * - Setup, linker slot update (the alpha-beta update)
     - +0.816
     - ``u_linker.slot[14].py[1]`` to ``u_linker.slot[14].py[10]``
   * - Setup, half-cycle history read (estimate: typical macro view)
     - +4.105
     - ``g_lane[0]`` macro ``dout1[4]`` to ``read_word[4]``
   * - Setup, pixel bus inputs (4.8 ns budget)
     - +1.882
     - ``px_valid`` to ``g_lane[3]`` ``read_address[6]``
   * - Setup, track stream (5.4 ns budget)
     - +1.988
     - ``trk_ready`` to ``u_report.read_pointer[4]``
   * - Setup, AXI4-Lite (12.0 ns budget)
     - +4.465
     - ``u_cfg_reset.stage1`` to ``s_axil_awready``
   * - Setup, ``clk`` to ``cfg_clk``
     - +1.114
     - ``u_px_reset.stage1`` to ``u_regs.read_data[2]``
   * - Setup, ``cfg_clk`` to ``clk``
     - +2.335
     - ``u_cfg_reset.stage1`` to ``set_miss_limit[0]``
   * - Hold, ``clk`` to ``cfg_clk``, ff
     - +0.066
     - ``u_regs.store_data[21]`` to ``u_regs.read_data[21]``
   * - Hold, ``cfg_clk`` to ``clk``, ff
     - +0.303
     - ``u_regs.committed_set[89]`` to ``set_hypotheses[27]``
   * - Hold, every path, ss
     - +0.579
     - ``u_linker.store_read_data[15]`` to ``u_linker.slot[15].shadow_vx[4]``

The tightest hold path crosses from ``clk`` to ``cfg_clk`` at the fast corner. Sign-off reads it 0.071 ns lower than the flow's extraction, because its parasitics put 0.13 ns more delay on the long ``cfg_clk`` trunk wire at that corner. It keeps 0.066 ns, more than the 0.05 ns that the hold target of run 04 was set to leave, and the clock tree is frozen, so the round leaves it.

``make eco-frozen-check`` compares what sign-off's ``[frozen]`` table does not: the nine macros (place and orientation), 56,572 tap cells, every wire of the power grid (75,464 of ``VDD`` and 75,637 of ``VSS``), the order of all eight scan chains and, from release 1.1 on, the wiring of all 1,354 clock nets. Its failing cases (six at release 1.0, seven with the moved clock wire) fail, each with its own reason. It also shows that the revision's DEF is run 04's byte for byte, which is why the configuration has no ``[frozen]`` table. Release 1.0 had kept that table and listed sign-off's stop on it ("frozen.start is the final layout itself") as a 'tool:' row, which was wrong: the check stops on purpose when the two layouts are one, because such a comparison proves nothing.

Excerpts of the round's reports are in ``eco_round1.txt``.

Edit path
---------

The repair path was tried once at 11.0 ns, outside the revision, so that a round that does change cells was seen to work: setup went from -0.358 to -0.010 ns with 148 cells changed (0.28%), the netlist proved equivalent, and sign-off's ``frozen`` check passed all six kept kinds with the change list's counts (89 added, 59 resized, 14 moved). Its constraints were kept in the build folder only, and no figure of the revision comes from it.
