Integration notes
=================

Katoomba-TDP is delivered as a hard block for the readout ASIC, which instantiates it once for each of the sensor's four windows. Each instance takes the pixel bus of its window from the receiver at its west edge, sends track reports to the link block at its east edge, and is configured over AXI4-Lite at its north edge. Two revisions are delivered with the same pins, floorplan, power grid and clock tree: the base revision closed at 80 MHz and the timing ECO revision at 83.3 MHz. The ports and registers are specified in the Interface document, and the design in the Specification.

Clocks
------

The block has two clocks, the pixel clock ``clk`` and the register clock ``cfg_clk`` at half its frequency. The periods of each revision are given in the Specification, section Clocks, resets and modes. Both clocks must come from the ASIC's clock generator with their rising edges aligned at the block's pins, so that every rising edge of ``cfg_clk`` falls on a rising edge of ``clk``. The block times the paths between them as synchronous paths and contains no synchroniser for them. Each clock must run while the reset of its domain is low. In scan shift the tester drives both clock pins with the 25 MHz shift clock.

The clock pins are on the south edge at the southeast corner, beside the clock generator, and are characterised for a ``sky130_fd_sc_hd__clkbuf_8`` driver.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay from the clock pins to the block's registers and macro clock pins is at most 3.5 ns at the slow corner, with at most 0.6 ns of skew over both clocks. Both clocks are built to the same insertion delay. The receiver and link blocks must balance their trees to this insertion delay, because the port budgets below count from the mean clock arrival at the block's registers.

The trial tree on the 32-slot netlist gave the figures below at the slow corner, with wire parasitics estimated from placement. The measured insertion delay and skew of each revision are reported in the README's table of results.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Insertion delay
     - Skew
   * - ``clk``
     - 11,892
     - 2.959 to 3.276 ns
     - 0.318 ns
   * - ``cfg_clk``
     - 308
     - 3.070 to 3.225 ns
     - 0.156 ns
   * - Both
     - 12,200
     - 2.959 to 3.276 ns
     - 0.318 ns

Resets
------

``rst_n`` resets the pixel domain and ``cfg_rst_n`` the register domain. Both are active low and may change at any time, because each enters its domain through a two-stage synchroniser that asserts and releases the reset on that domain's clock. A reset must be held low over at least two rising edges of its clock to be seen reliably. The timing of entry into and exit from reset is given in the Interface, section Clocks and resets.

At power-up the resets are sequenced as follows.

1. Start ``clk`` and ``cfg_clk`` with ``rst_n`` and ``cfg_rst_n`` low, and hold both resets low over at least two rising edges of their clocks.
2. Release ``cfg_rst_n``. Program the staging registers and commit them (see Programming).
3. Release ``rst_n``.
4. Start the exposures. The first exposure that delivers all 512 beats fills the history store. It gives no candidates and its closing report has the fill bit set.

Steps 2 and 3 may be taken in either order, provided the commit is made before the first ``px_sof`` that should use the new configuration. Either reset may later be asserted alone, at any time and in mid-traffic. The outcome of each case is given in the Interface, section Resets. In ``test_mode`` the synchronisers are bypassed and the reset pins clear the flip-flops directly.

Port timing
-----------

The budgets below are the delays outside the block, measured from the clock edge at the mean register arrival to the pin. The block meets its setup time with the rest of the period. Every minimum delay is 0 ns.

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

Inputs are characterised for a ``sky130_fd_sc_hd__buf_4`` driver and outputs for a 20 fF load. At 80 MHz the pixel bus budget leaves 7.7 ns inside the block, and 7.2 ns at 83.3 MHz. In ``func``, ``rst_n`` and ``cfg_rst_n`` are asynchronous and have no budget. Inside the block each reaches only the first stage of its synchroniser, over a wire bounded at 5.0 ns. In ``shift`` they clear the flip-flops directly and are timed like the other inputs.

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
     - Across the height of the read channel, 1.28 um apart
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
     - 12 to 30 um from the southeast corner
     - met2
     - 2
   * - South
     - ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 40 to 400 um from the southeast corner
     - met2
     - 20

On the 16-slot outline (3,263.70 um x 2,176.00 um) the pixel pins lie between 506.5 and 631.1 um from the south edge, and the track stream pins within 100 um of 1,455.4 um. The exact positions of the pins are in the LEF view. Signals inside the block use met1 to met4, and its power grid uses met4 and met5, so chip-level wires are routed round the block and not over it.

Power
-----

The block has one supply, with the nets ``VDD`` and ``VSS``. Its supply pins are the ends of horizontal met5 straps, 3.2 um wide, which reach both the west and the east edge. The straps of each net are 108.8 um apart, and the two nets alternate every 54.4 um. Each strap has a 4 um pin on met5 at each end, which gives 40 pins for each net on the 16-slot outline. The chip's grid must join every strap at both edges, because the block's drop budget assumes that each strap is fed from both ends. The block keeps its static drop within 3% of the supply from those strap ends. The chip's drop up to the strap ends adds to it and belongs to the chip's budget. The estimated current and the derivation of the straps are given in the Specification, section Power, and the measured power of each revision is reported in the README.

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

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. Chains 0 to 6 hold about 1,580 flip-flops each and shift on ``clk``, and chain 7 holds 308 and shifts on ``cfg_clk``. The chain order is part of the delivered netlist.

Hand-off views
--------------

The views of a revision are built by make from its routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners
   * - GDS
     - Full layout with the macros merged
     -
   * - LEF
     - Outline, pins and obstructions on met1 to met5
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

The SRAM macro has a typical timing view only. The block's slow and fast views use it as it is, so any figure that depends on a macro arc is an estimate.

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

When ``irq`` is raised, the handler reads ``STATUS`` and writes back the bits it has handled, which clears them. A counter is cleared by any write to it.

::

   read  0x008               STATUS        reads 0x00000002
   write 0x008 0x00000002    STATUS        clear framing_error
   read  0x044               FRAMING_ERRORS
   write 0x044 0x00000000    FRAMING_ERRORS cleared

The candidate lists are read through the link-store window. ``LIST0_INFO`` describes the list of the last even exposure, at 0x800 onwards, and ``LIST1_INFO`` that of the last odd one, at 0xA00 onwards. The record of slot s is at 0xC00 + 8s.

::

   read  0x054               LIST0_INFO    reads 0x8005002A, valid, 5 entries, exposure 42
   read  0x800 to 0x810      the five list words of exposure 42
