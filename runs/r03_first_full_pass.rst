Run 03: first full pass to GDS and sign-off, and RTL freeze
===========================================================

The 16-slot netlist with the record shadow (RTL at commit 002ed60, 43,578 cells after synthesis) went through the whole layout flow on the south-edge floorplan: scan swap and stitching, the placed trunk and the tree below it, setup and hold repair in the functional and the shift mode, global routing with antenna repair, detailed routing, a second tap balance on extracted wires, fill and GDS. ``signoff run signoff/tdp.toml`` then ran every check in both modes and at all three corners.

Two runs were made:

* Run 03a, layout at commit 0d1f06b, in the project folder: 28 checks passed and one failed, ``slack``: hold at ff_n40C_1v95 missed by 0.0006 ns on one endpoint (``u_filter.residuals_q[10]`` to ``u_filter.row_residual[10]``), in both modes. The routed tree reached 3.448 to 3.869 ns, set by one east-region tap whose registers spread over 2.3 mm.
* Run 03, layout at commit 24e454b (east-region taps split while their registers spread over 1.6 mm), in a copy of the working tree: **SIGNOFF PASS**, 28 checks passed, none failed (lock N/A there, see the excerpts). Its figures are in ``signoff.csv``.

Faults found on the way and their fixes:

* DRC npc.2 at six places in run 03's predecessor: ``and2_0`` beside ``o21ai``, ``a32oi`` and ``clkbuf_1`` cells, and earlier ``conb_1``. Legalisation keeps a site free on both sides of ``conb_1`` and ``and2_0``.
* DRC ct.1_b at two places: the router dropped a contact on the second met1 pad of ``SET_B`` of ``sdfstp`` cells, whose contact the kit's abstract view does not show, and the two contacts merged into one 0.295 um long. The router now works with the contact layer blocked under that pad of every ``sdfstp``, and the blockages are removed after routing.
* The sparse east end of the region north of the history columns fell to one tap with a five-level tree (1.5 ns), and the registers south-east of the cluster stretched another. They got taps of their own.

Excerpts of the sign-off report are in ``r03_signoff.txt``; the layout picture is ``r03_routed.png`` (routed DEF, drawn by ``make routed-picture``).

.. list-table::
   :header-rows: 1

   * - Figure (run 03)
     - Result
     - Source
   * - Cells after synthesis
     - 43,578
     - signoff ``size``
   * - Cells in the routed layout, without fill and taps
     - 53,127, 0.671 mm2
     - ``build/layout/reports/final.txt``
   * - Utilization, cells and macros over the core
     - 46.07 % (47.08 % with taps); placed 45.55 %
     - ``final.txt``, ``placement.txt``
   * - Global route
     - no overflow
     - ``global_route.txt``
   * - Router and antenna violations
     - 0 and 0
     - ``final.txt``
   * - Worst setup slack, slow corner
     - +1.276 ns (flow: +1.06 ns)
     - signoff ``slack``
   * - Worst hold slack, fast corner
     - +0.069 ns (flow: +0.08 ns)
     - signoff ``slack``
   * - Insertion delay, slow corner, derates in
     - 3.199 to 3.583 ns, skew 0.384 ns; limit 3.5 ns and 0.6 ns: **missed by 0.083 ns**
     - ``make clock-report-routed``
   * - Trial tree at the far lanes
     - 3.244 to 3.288 ns; bar 3.2 ns: **missed**
     - ``make clock-report``
   * - IR drop
     - 0.95 % VDD, 1.03 % VSS (limit 3 %)
     - signoff ``ir``
   * - Power, typical corner, workload run
     - 184.2 mW (macros 112.2 mW)
     - signoff ``power``
   * - Coverage
     - lines 99.68 %, branches 98.19 %
     - signoff ``coverage``
   * - Mutants
     - 28 of 30 (all), 20 of 20 (control)
     - signoff ``mutants``

Worst paths. Setup at the slow corner ends in the linker's alpha-beta update (``slot[0].vx`` to ``slot[0].px``), 1.28 ns inside the 12.5 ns period with 0.35 ns of uncertainty and 5% OCV; the 12.0 ns aim of the ECO revision has 0.78 ns left there. Hold at the fast corner is tightest inside the matched filter's residual rows, whose flip-flops stand next to each other, and the shadow's scan inputs. The tree's latest registers lie under the small clock gates of the linker, whose tap sets the balance target.

The project's own checks of ``make signoff`` ran on this layout (``r03_own_checks.txt``): the scan shift through all eight chains passes, the four-state simulations of the RTL and the final netlist pass, their failing cases fail as they should, and the floorplan check passes. Both clock reports fail, on insertion delay and the far-lane bar.

Open after this run: the insertion delay (0.083 ns over) and the trial tree's far-lane bar, both listed in ``signoff/pending``.

RTL freeze
----------

The RTL is frozen at commit 002ed60 (the record shadow). The layout, timing and coverage of this run call for no RTL change: timing and coverage pass with margin. Later RTL changes need a reason from a report, a review or a failing test.
