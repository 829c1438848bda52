Run 04: clock insertion delay and hold margin, the database that the ECO starts from
===================================================================================

Run 03 passed sign-off, but its routed tree reached 3.199 to 3.583 ns against the 3.5 ns limit, and its trial tree missed the plan's 3.2 ns bar at the far lanes. Run 03a, one flow change earlier, had missed hold at the fast corner by 0.6 ps. Run 04 fixes both at their cause on the same netlist (RTL at commit 002ed60, 43,578 cells after synthesis) and floorplan. The layout is from commit 13953a7, and ``signoff run signoff/tdp.toml --record`` ran in the project folder.

Insertion delay
---------------

``make clock-paths`` breaks the clock path of the latest sink and of the latest far-lane capture flop down by stage (cell delay, wire delay to the next input, late arrival there, slow corner with derates, routed and extracted). In run 03 the latest sink sat under the tap of the small clock gates:

.. list-table::
   :header-rows: 1

   * - Stage, run 03
     - Cell
     - Cell ns
     - Wire ns
     - At ns
   * - ``clk`` port, ``clkbuf_8`` driver, five trunk inverters as load
     -
     - 0.428
     -
     - 0.428
   * - Trunk to the gate tap, 2.9 mm
     - ``clkinv_16``
     - 0.575
     - 0.092
     - 1.095
   * - Balance delay ahead of the gate tap
     - ``clkbuf_4``
     - 0.563
     - 0.001
     - 1.658
   * - Gate tap
     - ``clkinv_16``
     - 0.112
     - 0.001
     - 1.771
   * - Two levels of the tap's tree
     - ``clkinv_8``
     - 0.571
     - 0.007
     - 2.350
   * - Balance delay ahead of the gate
     - ``clkbuf_4``
     - 0.287
     - 0.000
     - 2.637
   * - Clock gate ``u_linker.slot[13].u_shadow_gate``
     - ``sdlclkp_4``
     - 0.433
     - 0.002
     - 3.072
   * - Two levels below the gate
     - ``inv_16``, ``inv_12``
     - 0.479
     - 0.032
     - 3.583

Two causes stand out. The port's driver took 0.43 ns because the pin fed five ``clkinv_16`` (0.19 pF); ``cfg_clk``, with one, took 0.11 ns. And the first balance delay added 0.56 ns where the gate tap was 0.38 ns early on estimated wires: a ``clkbuf_4`` adds 0.25 to 0.55 ns depending on the edge that it receives, so the balance overshot and made this tap the latest. The routed balance then delayed four read-channel taps to match it. The far lanes showed the same pattern: port 0.426 ns, three trunk stages to 1.871 ns, a routed balance delay of 0.407 ns, and four tree levels to 3.402 ns.

Two ideas were tried and dropped after a trial tree and a routed run. A ``clkbuf_16`` on the pin feeding the trunks took 0.45 ns itself (0.49 ns at its output against 0.43 ns before). Inverter pairs every 0.9 mm along the long trunk spans made them slower: each ``clkinv_16`` stage costs about 0.25 ns at the slow corner, more than the wire's own delay that it saves, because the trunk's delay is set by the wire's capacitance (0.41 pF for 3.0 mm at 0.6 um), not its resistance. That run reached 3.105 to 3.648 ns routed.

The fixes, in one run:

* One ``clkinv_16`` on the ``clk`` pin feeds every trunk (port 0.111 ns, the inverter 0.247 ns). The tap cells swap polarity to keep the count of inverters even: the east-region taps are inverters and the others buffers.
* A delay cell that takes a branch past the balance target is removed again, at the tree stage and in the routed balance, so the latest branch alone sets the insertion delay and the early ones use the skew budget.
* At the tree stage the taps are balanced to one step (0.2 ns) short of the latest, because estimated wires misjudge a routed tap by up to 0.2 ns either way; the routed balance brings them up on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage, run 04
     - Cell
     - Cell ns
     - Wire ns
     - At ns
   * - ``clk`` port, ``clkbuf_8`` driver, one inverter as load
     -
     - 0.111
     -
     - 0.111
   * - Pin inverter
     - ``clkinv_16``
     - 0.244
     - 0.003
     - 0.357
   * - Trunk to the gate tap
     - ``clkinv_16``
     - 0.376
     - 0.090
     - 0.822
   * - Balance delay ahead of the gate tap
     - ``clkbuf_4``
     - 0.423
     - 0.000
     - 1.246
   * - Gate tap
     - ``clkbuf_16``
     - 0.244
     - 0.001
     - 1.490
   * - Two levels of the tap's tree
     - ``clkinv_8``
     - 0.594
     - 0.017
     - 2.101
   * - Balance delay ahead of the gate
     - ``clkbuf_4``
     - 0.293
     - 0.000
     - 2.394
   * - Clock gate ``u_linker.slot[6].u_shadow_gate``
     - ``sdlclkp_4``
     - 0.433
     - 0.003
     - 2.830
   * - Two levels below the gate
     - ``inv_16``, ``inv_16``
     - 0.453
     - 0.019
     - 3.303

The latest far-lane flop (``g_lane[7]`` capture, 2.970 ns) now goes through the pin inverter (0.358 ns), three trunk stages (1.603 ns), the column 0 tap (1.898 ns) and four tree levels, with no balance delay. The latest sink is still under a small linker gate: its tap needs one balance delay to meet the read channel's latest tap, and the gate and the two levels below it cost 0.9 ns on their own.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner with derates
     - Run 03
     - Run 04
     - Limit
   * - Routed insertion delay (``make clock-report-routed``)
     - 3.199 to 3.583 ns
     - 2.889 to 3.303 ns
     - 3.5 ns
   * - Routed skew
     - 0.384 ns
     - 0.414 ns
     - 0.6 ns
   * - Trial tree, insertion delay (``make clock-report``)
     - 3.185 to 3.524 ns
     - 2.859 to 3.359 ns
     - 3.5 ns
   * - Trial tree, far lanes 0 and 7
     - 3.244 to 3.288 ns
     - 3.068 to 3.161 ns
     - 3.2 ns
   * - Delay cells in the tree (tree stage and routed balance)
     - 160 and 7
     - 163 and 4
     -

Both clock reports pass. The 3.303 ns leaves 0.197 ns for the ECO revision, whose rounds leave the tree as it is.

Hold margin
-----------

The flow repairs hold at the fast corner to a margin (``HOLD_MARGIN``) on estimated wires and checks it again at global route. Routing, extraction and the routed tap balance then take some of it, and sign-off reads a little less than the flow's own routed figure. Both modes were read on runs 03a and 03, rebuilt from their commits:

.. list-table::
   :header-rows: 1

   * - Hold slack, fast corner, ns
     - Run 03a, func
     - Run 03a, shift
     - Run 03, func
     - Run 03, shift
   * - Repair target and figure at global route
     - 0.150
     - 0.150
     - 0.150
     - 0.150
   * - Flow, routed and extracted
     - 0.005
     - 0.005
     - 0.078
     - 0.078
   * - Sign-off
     - -0.0006
     - -0.0006
     - 0.0688
     - 0.0688
   * - Sign-off below the flow's routed figure
     - 0.006
     - 0.006
     - 0.009
     - 0.009
   * - Sign-off below the repair target
     - 0.151
     - 0.151
     - 0.081
     - 0.081

At the slow corner the two read within 0.018 ns of each other (0.130 against 0.112 ns in run 03a). The repair target is raised from 0.15 to 0.20 ns: with the largest loss seen between target and sign-off (0.151 ns), it keeps at least 0.05 ns at sign-off, which is the hold uncertainty once more. The extra hold buffers take utilization from 46.07 to 46.28 %. Run 04 gives 0.137 ns in the flow at the fast corner in both modes, and 0.066 ns at sign-off, so the stated margin holds, with 16 ps to spare. The gap between the two figures is wider than in runs 03a and 03 (0.071 ns against 6 to 9 ps), because the worst path is now a crossing from ``clk`` to ``cfg_clk`` (``u_regs.store_data[21]`` to ``u_regs.read_data[21]``): sign-off's parasitics put 0.13 ns more delay at that corner on the 3.4 mm ``cfg_clk`` trunk wire than the flow's extraction, which delays the capturing clock. The GDS draws that wire 0.6 um wide, as the trunk rule asks. This path class now sets the margin, and its gap is recorded here for the next change of the target.

Sign-off and reproduction
-------------------------

``signoff run signoff/tdp.toml --record`` ran in the project folder on this layout (record commit in the README), with the lock compared and the goals met, including the outline goal (7.155e6 um2 between 7.0e6 and 7.25e6). Excerpts are in ``r04_signoff.txt`` and the picture in ``r04_routed.png``. ``make signoff``'s own checks pass on this layout: scan shift through all eight chains and its failing cases, the four-state runs of the RTL and the final netlist and their failing cases, the floorplan check, both clock reports, the clock path report and the mutant proof with its failing case.

A checkout of commit 13953a7 with ``build/`` linked to an empty folder and ``make gds`` (layout at 8 threads, synthesis at 4) gave a routed DEF with the same SHA-256 as the project folder's (``3c58e1015577e005...``), in 2 minutes 21 seconds. This database is the start of the ECO revision.

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Run 03
     - Run 04
   * - Setup slack, ss, worst of both modes
     - +1.276 ns
     - +1.148 ns (func +1.316 ns)
   * - Hold slack, ff and ss
     - +0.069 and +0.478 ns
     - +0.066 and +0.580 ns
   * - Cells in the routed layout, without fill and taps
     - 53,127
     - 53,807
   * - Utilization, cells and macros over the core, routed
     - 46.07 %
     - 46.28 %
   * - IR drop, VDD and VSS
     - 0.95 % and 1.03 %
     - 0.95 % and 1.03 %
   * - Power, typical corner, workload
     - 184.2 mW
     - 184.8 mW
   * - Coverage, lines and branches
     - 99.68 % and 98.19 %
     - 99.68 % and 98.19 %
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the two survivors proved unobservable)
   * - DRC, LVS, antennas
     - clean
     - clean

On sign-off's own parasitics the routed tree reaches 2.952 to 3.465 ns with 0.513 ns of skew (``make clock-corners``), within the limits but above the 3.40 ns aim: the ``cfg_clk`` trunk wire accounts for the difference, as above. Not checked: metal density, the inside of the macros (black boxes in DRC and LVS), and the SRAM paths beyond their typical-only view.
