Run 01: trial clock tree on the west-column floorplan
=====================================================

The first floorplan placed the eight history macros in two columns of four at the west edge, as the plan drew them, with read channels between facing rows. The netlist had 32 track slots (46,556 cells, 12,182 registers). Placement met timing with ideal clocks and global routing had no overflow, so the trial clock tree was built on the placed database to check R7.

The tree missed both bars. The far end of read channel 2 lies about 4.5 mm of route from the southeast clock pins, and met1 to met4 are blocked over the macros, so the trunk alone cost 2.3 to 2.5 ns. The filter's clock gate, with 2,294 flip-flops below it, then arrived at about 3.8 ns and every other branch was padded to it.

Lines from the clock report (slow corner, derates included)::

    clock         pins   least ns    most ns  skew ns
    both         12200      3.692      4.136    0.444
    FAIL insertion delay 4.136 ns over 3.5 ns
    far lanes 4 6: 66 pins, 3.805 to 4.005 ns (limit 3.2 ns)
    FAIL far lanes 4.005 ns over 3.2 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Placement worst setup slack (ideal clocks)
     - +0.480 ns
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Insertion delay
     - 3.692 to 4.136 ns
     - 3.5 ns
   * - Skew
     - 0.444 ns
     - 0.6 ns
   * - Far lanes (4 and 6)
     - 3.805 to 4.005 ns
     - 3.2 ns

Decision: the plan asks for a floorplan redesign before RTL freeze when the far lanes pass 3.2 ns. Run 02 moves the history macros to two rows along the south edge, beside the clock pins.
