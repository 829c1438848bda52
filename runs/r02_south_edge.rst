Run 02: south-edge floorplan and placed trunk
=============================================

The eight history macros now stand in two rows of four along the south edge, facing one read channel. The south row is upright (lanes 0 to 3 from west to east) and the north row mirrored (lanes 7 to 4), so neighbouring lanes stand side by side or across the channel, and the east end of the channel lies beside the clock pins at the southeast corner. Same netlist and constraints as run 01.

Trials on the way:

* The tree builder alone from the pins gave 4.25 to 5.5 ns with 9 to 15 levels, so a placed trunk is needed.
* A ``clkbuf_16`` trunk reached the column taps at 2.64 ns, because each stage took 0.6 to 0.75 ns. The kit's tables give about 0.27 to 0.33 ns/mm for ``clkinv_16`` against 0.44 to 0.55 ns/mm for ``clkbuf_16`` at the slow corner, so the trunk was rebuilt from inverter pairs.
* Small linker and register clock gates hung at the bottom of the tap trees at 3.3 to 3.7 ns. They moved to taps of their own, two stages from the pin.
* Balancing against the running maximum ran away to 3.6 to 4.3 ns. Delay cells are now added one at a time against a fixed target and measured again.

Placement lost 0.54 ns on one path: the register-domain reset synchroniser stands at the southeast pins and drives ``set_coef_c`` far to the north. A setup repair of the failing paths only, after scan stitching, resized two cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Placement worst setup slack / TNS
     - +0.480 / 0 ns
     - +0.322 / 0 ns
   * - Global route overflow
     - 0
     - 0 (also after the tree)
   * - Insertion delay
     - 3.692 to 4.136 ns
     - 2.959 to 3.276 ns
   * - Skew
     - 0.444 ns
     - 0.318 ns
   * - Far lanes
     - 3.805 to 4.005 ns
     - 2.969 to 3.050 ns (lanes 0 and 7)

Not checked in this run: timing with propagated clocks after the tree, routing, DRC and antennas.
