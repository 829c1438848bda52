Compact derivative: macro arrangements
======================================

The compact derivative ``tdps`` was laid out in the two channel plans of the Specification, section Compact derivative, each in a build folder of its own (``build/tdps/a`` and ``build/tdps/b``, ``make tdps-clock-report tdps-global-route TDPS_ARRANGEMENT=a`` or ``b``) from the same synthesis of revision E's RTL (43,767 cells, 12,065 of them flip-flops, against the Specification's planned 43,578 and the limits' ceiling of 76,000). Both closed at 11.1 ns and 22.2 ns. Each was judged at placement, on the trial clock tree and at global route, with scan flip-flops, clock gates, OCV and uncertainty in. Timing and clock figures are the flow's own, on wires estimated from placement or global routes, and the clock's are those of ``make tdps-clock-report`` over both clocks at ss_100C_1v60 with derates. None is a sign-off figure.

Trial 1 used the section as first written. Trial 2 used it as fixed after its review (design review rows T1 to T7), with the link store turned (R180 in plan A, MY in plan B), the grid of 4.8 um met5 straps at 54.4 um, the spare clusters and version ties of the place stage, and the tree builder kept from delaying whole trees for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, trial 1
     - B, trial 1
     - A, trial 2
     - B, trial 2
   * - Utilization at placement, cells and macros over the core
     - 66.07 %
     - 66.07 %
     - 66.18 %
     - 66.17 %
   * - Spare cells, clusters (small, full, beside the register file), spare flip-flops
     - none
     - none
     - 663 in 100 (71, 27, 2), 58
     - 703 in 105 (74, 29, 2), 62
   * - Worst setup at placement, before repair
     - -4.640 ns
     - -2.691 ns
     - -3.004 ns
     - -1.804 ns
   * - Trial tree, insertion delay and skew
     - 2.601 to 3.194 ns, 0.592 ns
     - 2.636 to 3.169 ns, 0.534 ns
     - 2.591 to 3.060 ns, 0.469 ns
     - 2.487 to 3.117 ns, 0.630 ns (fails skew)
   * - Global route: overflow, edges over the adjusted capacity
     - none, 619 edges by 1,096 tracks
     - none, 686 by 1,282
     - none, 60 by 90
     - none, 738 by 1,368
   * - Setup at global route after repair: WNS, TNS, failing ends
     - -1.005 ns, -278.391 ns, 1,740
     - -1.460 ns, -3.540 ns, 5
     - -1.103 ns, -8.642 ns, 79
     - -1.452 ns, -786.690 ns, 2,191
   * - Hold at global route after repair, ss and ff
     - +0.554, +0.200 ns
     - +0.528, +0.200 ns
     - +0.600, +0.200 ns
     - +0.548, +0.188 ns

Between the trials, a run of plan B with the link store turned but without spares put the trial tree at 2.943 to 3.580 ns. The tree builder had delayed two whole trees by up to 398 ps so that paths into a later tree would meet hold (its message CTS-0957), which spends the insertion-delay budget on what hold repair later mends with a few buffers. From trial 2 on the derivative's clock stage keeps every tree from waiting for another (``tools/README.rst``).

Plan A was chosen on trial 2, the reviewed plan, where it is better on all three judged figures: 79 failing ends at global route against 2,191, 60 congested edges against 738, and a trial tree that meets its limits with 0.47 ns of skew where plan B's misses the skew limit. The congestion maps show why. In plan B the matched filter sits in the middle read channel and talks to lanes 0 to 2 in the south read channel through the 60 um gaps of row 2, whose vertical edges are full over their whole height (``runs/tdps_b_congestion.png``). Plan B's worst ends are also the reset bound of 5 ns from ``rst_n`` at the southeast corner to the lane flip-flops of rows 2 and 3, and ``px_valid`` to lane 7's read address, since its lanes 5 to 7 spread into the west and column gaps. In plan A the filter and the peak detector fill read channel 1 between rows 1 and 2, the lanes stand beside their macros and at the pixel pins, and the remaining congestion is a few edges beside lane 3's macro (``runs/tdps_a_congestion.png``, ``runs/tdps_a_units.png``). Trial 1 pointed the other way on failing ends (1,740 against 5), so the choice rests on the reviewed plan alone, and the spread between the two trials of one plan shows that these figures move by hundreds of ends with small changes of placement. Plan A's far lanes are the concern of design review row T1. On the trial tree they arrive at 2.657 to 2.747 ns and the latest pins are those of the matched filter's gated tree, so the limit is judged on sign-off's parasitics of the routed layout.

No arrangement with turned macros (R90) was tried, so no supply connection for turned macros was designed and no pin-access trial was made (design review row Q5).

.. image:: tdps_a_units.png
   :alt: arrangement A, trial 2: placed cells coloured by unit, the matched filter in read channel 1, the linker, queue and report formatter in the east region

.. image:: tdps_a_congestion.png
   :alt: arrangement A, trial 2: 60 gcell edges over the adjusted capacity, most beside the lane 3 macro

.. image:: tdps_b_congestion.png
   :alt: arrangement B, trial 2: 738 gcell edges over the adjusted capacity in the column gaps of row 2

.. image:: tdps_b_units.png
   :alt: arrangement B, trial 2: placed cells coloured by unit, the matched filter in the middle read channel
