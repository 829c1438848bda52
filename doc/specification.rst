Specification
=============

Katoomba-TDP finds moving point sources in one 64x64-pixel window of the sensor and links them into tracks. The sensor's sequencer reads the window in short, repeated exposures, and the readout ASIC carries one block for each of the four windows. An exposure arrives as 512 beats of eight 12-bit pixels, one beat a cycle, and cannot be stalled. Every pixel is companded, compared with the median of its last four samples, filtered with a 3x3 matched filter, thresholded and reduced to local maxima. The track linker matches each candidate against the predicted positions of the active tracks, updates or seeds tracks, and sends its reports on a 32-bit valid/ready stream. The block is configured over AXI4-Lite on a register clock at half the pixel clock.

The block is implemented in sky130hd as one flat level, ``tdp``, with the top module ``tdp_top``. It contains nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 46,000 standard cells. A flat block of this size places in minutes, and its timing is then the flat timing, so no partition is hardened.

Everything that is seen at the ports and registers, including the report formats and the outcome of each reset, is specified in the Interface document. This specification refers to it by section and does not repeat it.

Design
------

Data flow
~~~~~~~~~

A beat holds eight horizontally adjacent pixels of one row (Interface, section Pixel bus), so lane l always receives column 8k+l. Lane l owns history macro l, and word b of that macro belongs to the pixel that arrives in beat b. The eight lanes run side by side as far as the sorter. The matched filter and the peak detector then work on whole beats.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Cycles
     - Function
   * - Input register
     - ``tdp_top``
     - 1
     - 1
     - Registers each beat at the pins
   * - Compander
     - ``tdp_compander``
     - 8
     - 2
     - Square-root compander from 12 to 8 bits
   * - History access
     - ``tdp_history``
     - 8
     - 0
     - Reads word b on port 1 ahead of the beat and writes it back on port 0
   * - Sorter
     - ``tdp_median5``
     - 8
     - 2
     - Median of the four stored samples and the current one, and the 9-bit signed residual
   * - Transport
     - ``tdp_lane``
     - 8
     - 1
     - One register stage from the read channel towards the filter
   * - Matched filter
     - ``tdp_filter``
     - 1
     - 4
     - 3x3 symmetric filter with 8-bit signed coefficients, two rows of residuals in flip-flops
   * - Peak detector
     - ``tdp_peak``
     - 1
     - 2
     - Threshold and local-maximum test, two rows of F in flip-flops
   * - Candidate queue
     - ``tdp_cand_queue``
     - 1
     -
     - Takes every flag of a beat in one cycle and gives one candidate a cycle
   * - Track linker
     - ``tdp_linker``
     - 1
     -
     - Gate and claim, update, seeding, end step, link store
   * - Report formatter
     - ``tdp_report``
     - 1
     -
     - Report FIFO and the ``trk_`` stream
   * - Registers
     - ``tdp_regs``
     - 1
     -
     - AXI4-Lite slave, staging and committed configuration, status and counters

Every kit cell that the RTL instantiates sits behind a wrapper: ``tdp_sram_512x32`` for the SRAM macro, ``tdp_clock_gate`` for the integrated clock gate (``sky130_fd_sc_hd__sdlclkp``, with its test enable on ``scan_en``) and ``tdp_reset_sync`` for the reset synchronisers.

History store
~~~~~~~~~~~~~

Each history word holds the last four companded samples of its pixel, one per byte. Word b is read on port 1 ahead of its beat, so the history access adds no cycle to the pipeline. Port 0 writes the current sample into the byte selected by the exposure number modulo four (``wmask0`` one-hot), and the three older samples stay in place. The read leads the write by the pipeline depth, so the two ports of a macro never address the same word in one cycle.

The macros cannot be reset. After a pixel-domain reset the block is in fill mode, in which every word that an exposure reaches is written in all four bytes (``wmask0`` all ones) and the sorter passes the current sample as the median, so every residual is zero and nothing is flagged. Fill mode ends only with an exposure that delivers all 512 beats, because a fill exposure cut short would leave the words of the missing beats unwritten (Interface, section History fill).

Exposures and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Exposures may follow back to back, so the last rows of one exposure are still in the filter and peak detector while the first rows of the next arrive. The row buffers and the candidate queue therefore carry the exposure tag of every row, and a residual of another exposure counts as zero. The rules for early ends and framing errors are given in the Interface, section Framing.

Configuration is written to staging registers and takes effect as a set when the commit bit is written. The pixel domain copies the committed set when a ``px_sof`` beat is registered and carries that copy with the exposure. The filter and peak detector use it for every row of the exposure, and the linker uses the copy held in the exposure's record for the candidates and the end step of that exposure. A commit therefore does not split an exposure between two settings, even though the exposure's last candidates are linked after the next exposure has started.

Candidate latency
~~~~~~~~~~~~~~~~~

The link block stamps candidates at a fixed offset from exposure start, so every flag must be registered at a constant latency. A pixel's flag depends on the residuals two rows below it and two columns to its right. For lanes 6 and 7 the right-hand neighbours fall into the next beat, so the flag waits for the beat after those two rows. The requirements allow 14 cycles beyond the two rows, which gives the budget below.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - Two rows of 8 beats
     - 16
   * - Lane 6 and 7 neighbours in the next beat
     - 1
   * - Input register, compander, sorter and transport (1 + 2 + 2 + 1)
     - 6
   * - Matched filter and peak detector (4 + 2)
     - 6
   * - Spare
     - 1
   * - Total
     - 30

The spare cycle is filled by one register stage, so every flag is registered 30 cycles after its beat is on the pins (Interface, section Processing). The pixel pipeline has no stall, so this latency holds for every beat of an exposure.

Track linker
~~~~~~~~~~~~

The linker holds ``TRACKS`` slots in flip-flops. Each slot has a predicted position in signed 8.4 fixed point and a velocity in signed 4.4 fixed point that saturates, together with its active, pending, claimed and miss-count state. Eight integer bits let a prediction leave the window without wrapping. The rules for gating, claiming, updating, seeding and the end step are given in the Interface, section Track linker.

The linker takes one candidate a cycle in three stages.

1. Gate and claim. Every active slot compares its prediction with the registered candidate at full width. The lowest gated slot that is not yet claimed is claimed, and the claimed mask is updated in the same cycle, because the next candidate may want the same track.
2. Update or seed. A claimed slot takes an alpha-beta update with shift gains. An unmatched candidate is tested in parallel against the 16 entries of the previous exposure's seed table under the four velocity hypotheses, which is 128 window tests over the two axes. A pair seeds the lowest free slot, which becomes active at the next end step.
3. Record. The candidate and its outcome are written to the list in the link store, and its report is queued.

The end step advances every slot by one exposure in a single cycle. The linker makes one end step for each exposure, in order, after the last candidate of that exposure and before any candidate of a later one. No candidate enters gate and claim until the end step has written every slot, which costs two or three cycles an exposure.

Exposure records
~~~~~~~~~~~~~~~~

The pixel domain opens an exposure record when the ``px_sof`` beat is registered. The record holds the exposure number, the configuration set and the exposure's counters. It is closed when the exposure's last beat has left the peak detector. The linker takes the records in order and makes one end step and one closing report for each. No record is dropped, so no exposure end is lost, and each exposure keeps its own configuration and counts when ``trk_ready`` holds the linker back over several exposures.

Eight records can be open at once. When all eight are in use and another exposure starts, its end is merged into the newest record, as the Interface, section Exposure records, describes. The merge count is reported in the closing report, and a merge count that saturates sets the status bit ``ends_lost``.

Limited resources
~~~~~~~~~~~~~~~~~

Each limited resource keeps the first entries of an exposure in raster order and counts the rest in that exposure's record.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
     - When full
   * - Candidate queue
     - 16 candidates
     - The candidate and every later candidate of the same exposure are dropped, so the exposure keeps a prefix of its candidates
   * - Candidate list
     - 128 an exposure
     - Further candidates are linked and reported but not listed
   * - Seed table
     - 16 entries
     - Further unmatched candidates are not entered
   * - Free slots
     - ``TRACKS``
     - The seed pair is counted and its table entry stays
   * - Report FIFO
     - 32 words
     - The linker waits and the queue fills

The pixel pipeline never waits. A candidate report is two words and the stream carries one word a cycle, so with ``trk_ready`` held high the linker sustains one candidate every two cycles, about 250 in an exposure of 512 cycles. A row gives at most 32 candidates in its eight beats. From an empty queue and FIFO about 24 of them are kept, 8 taken by the linker during the row and 16 held in the queue, and a denser row loses the rest of its exposure's candidates by the prefix rule.

Link store
~~~~~~~~~~

The ninth macro holds the candidate lists of the last even and the last odd exposure in words 0 to 255, and two words of record for each slot from word 256 (Interface, section Link store). Port 0 writes the list in candidate order. It writes both words of every slot record that an end step changed after that end step, in cycles that no list write takes. An update or seeding of a slot whose record is still waiting to be written stalls until the record is written, so a record cannot mix two exposures. The first end step after a pixel-domain reset rewrites the record of every slot, and ``LIST0_INFO`` and ``LIST1_INFO`` are cleared by the reset, so old contents of the store are not presented as current.

Port 1 serves AXI4-Lite reads. A read of the word that port 0 writes in the same cycle returns the new word through an address compare, because the macro leaves that case undefined.

Size
~~~~

The figures below are estimates made before synthesis, with the queue, FIFO and record sizes given above. They will be replaced by the first synthesis report.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Eight lanes (input, compander, history access, sorter)
     - 10,400
   * - Matched filter with 1,152 row-buffer flip-flops
     - 12,000
   * - Peak detector with its row buffers
     - 4,000
   * - Candidate queue (16 entries) and report formatter with its 32-word FIFO
     - 3,500
   * - Exposure records (8 of about 160 bits)
     - 3,000
   * - Linker slots, 32 at about 220 cells
     - 7,000
   * - Seed matcher (two 16-entry tables, 128 window tests)
     - 3,000
   * - Linker update, slot multiplexer and link-store access
     - 1,500
   * - Registers, AXI4-Lite, resets and clock gates
     - 2,000
   * - Total
     - about 46,400, with about 11,500 flip-flops

``TRACKS`` moves the total by about 220 cells a slot. It is set after the first synthesis to the value between 16 and 64 whose cell count comes nearest to 38,000. By the estimate above, 16 slots would give about 42,900 cells. If the design stays above 38,000 cells at 16 slots, the planned size in this table is corrected from the synthesis report, and no function is cut.

.. note::

   TRACKS is set to 32 pending the first synthesis.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - After the timing ECO
     - Scan shift
     - Sinks
   * - Pixel clock
     - ``clk``
     - 12.5 ns (80 MHz)
     - 12.0 ns (83.3 MHz)
     - 40 ns
     - Pipeline, queue, linker, report formatter, all nine macros, status and counters
   * - Register clock
     - ``cfg_clk``
     - 25.0 ns
     - 24.0 ns
     - 40 ns
     - AXI4-Lite slave, staging and committed configuration, ``irq``

Both clocks come from the ASIC's clock generator and enter at the southeast corner. Every rising edge of ``cfg_clk`` coincides with a rising edge of ``clk``, so the two are timed together as synchronous clocks and no path between them needs a synchroniser. No other clock exists.

Crossing between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cfg_clk`` flip-flop samples only every other ``clk`` edge. A one-cycle event in the pixel domain could therefore be missed by the register domain, and a one-cycle strobe of the register domain would act on two ``clk`` edges. To avoid both, the status bits and counters live in the pixel domain and hold their value until read. Each register-domain strobe (a commit, a write-one-to-clear or a counter clear) reaches the pixel domain as a single ``clk`` pulse, formed by a toggle flip-flop on ``cfg_clk`` whose phase is compared on ``clk``.

A reset of one domain alone must not produce a strobe in the other. A register-domain reset returns the toggle flip-flops to 0, which would look like a strobe, so the pixel domain masks its strobe detectors while it sees the register domain in reset. The phase samplers in the pixel domain have no reset and keep following their toggle flip-flops through a pixel-domain reset, so that no strobe appears when it ends.

Resets
~~~~~~

``rst_n`` resets the pixel domain and ``cfg_rst_n`` the register domain. Each enters its domain through a two-stage ``tdp_reset_sync`` that both asserts and releases the reset on a rising edge of that domain's clock. Flip-flops that the other domain reads take the synchronised reset as a synchronous reset. A reset of one domain therefore changes what the other domain sees only on a clock edge, and the crossing paths are timed like any other synchronous path. Other flip-flops may take the synchronised reset at an asynchronous clear, whose recovery and removal are timed against their own clock.

A reset of one domain alone clears only that domain. No port accepts a transfer while the logic behind it is in reset. The outcome of each reset, and of a transfer in the first cycle after it ends, is given in the Interface, section Resets.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 12.5 ns, ``cfg_clk`` at 25.0 ns
   * - ``shift``
     - 1
     - 1
     - Both at 40 ns (25 MHz) from the tester

In ``shift``, ``test_mode`` takes each reset synchroniser out of the reset path, so the reset pins control every flip-flop directly and shifting cannot reset a chain. ``scan_en`` opens every clock gate. Sign-off sets these values by case analysis in each mode.

Floorplan
---------

Outline
~~~~~~~

The core is sized so that the nine macros and the synthesized, scan-inserted cells fill 45% of it, in an outline 1.5 times as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 9 x 683.1 um x 416.54 um
     - 2.561 mm2
   * - Cell area (estimate)
     - 11,500 scan flip-flops at 26.3 um2 and 34,900 other cells at about 7 um2
     - 0.547 mm2
   * - Core area at 45%
     - (2.561 + 0.547) mm2 / 0.45
     - 6.905 mm2
   * - Core at 1.5:1
     - sqrt(6.905 mm2 / 1.5) high
     - 3,218 um x 2,146 um
   * - Die
     - 1.5:1, as set in the floorplan
     - 3,214.8 um x 2,143.2 um
   * - Core
     - die less a margin of about 10 um
     - 3,192.4 um x 2,121.6 um, 6.773 mm2
   * - Utilization with the estimate
     - 3.108 mm2 / 6.773 mm2
     - 45.9%

The outline is fixed in the floorplan settings. It is kept while the utilization of the synthesized, scan-inserted cells and the macros stays within 1.5 points of 45%, and is otherwise resized from the synthesis report. Taps and buffers added in placement raise the figure by a further 1 to 1.5 points. Utilization, skew and insertion delay are measured by the project's own scripts, because the sign-off figures count one level's bounding box and registers.

History cluster
~~~~~~~~~~~~~~~

The eight history macros stand in two columns of four at the west edge, next to the pixel pins. The macro's read data (``dout1``) and read clock (``clk1``) are on its top edge. The write data and mask (``din0``, ``wmask0``) are on the bottom edge and the write clock and controls (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) on the left edge near the bottom. The read address is split: ``addr1[1:0]`` on the top edge, ``addr1[6:2]`` and ``csb1`` on the right edge, and ``addr1[8:7]`` on the bottom edge. The rows are paired so that two rows face each read channel with their ``dout1`` pins, and the write ports face the write channels.

.. list-table::
   :header-rows: 1

   * - From north to south
     - West column
     - East column
   * - North write channel
     -
     -
   * - Row 4
     - H6, MX
     - H7, MX
   * - Read channel 2 (lanes 4 to 7)
     -
     -
   * - Row 3
     - H4, R0
     - H5, R0
   * - Middle write channel
     -
     -
   * - Row 2
     - H2, MX
     - H3, MX
   * - Read channel 1 (lanes 0 to 3)
     -
     -
   * - Row 1
     - H0, R0
     - H1, R0
   * - South write channel
     -
     -

Each read channel contains the compander, read-data capture flip-flops and sorter of its four lanes. Every capture flip-flop is placed next to its ``dout1`` pin, because the read data arrives after the falling edge and has half a cycle. A channel of 130 um holds the four lanes (about 5,200 cells, 0.06 mm2) at about 30% of its 0.19 mm2, which leaves room for the capture flip-flops at the pins and for the wires towards the filter. The middle write channel serves the write ports of two rows and the outer write channels one row each. The write buses reach the left edges through a 50 um gap at the west edge and a 60 um gap between the columns, and the right-edge read address pins of the west column use the same 60 um gap.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Cluster width
     - 50 + 683.1 + 60 + 683.1 um
     - 1,476 um
   * - Macros and read channels
     - 4 x 416.54 + 2 x 130 um
     - 1,926 um
   * - South and middle write channels
     - chosen
     - 50 um and 85 um
   * - North write channel
     - 2,121.6 - 1,926 - 50 - 85 um
     - about 60 um

The top edge of each macro row is set just above a line of the 6.9 um routing grid, so that the channels keep whole global-routing cells of tracks. This moves each row by a few microns and leaves the north channel slightly narrower or wider. The lane pixel pins sit on the west edge at the height of their read channel.

East region
~~~~~~~~~~~

East of the cluster remain 3,192.4 - 1,476 = 1,716 um of width over the full core height, 3.64 mm2 in all. At mid-height stand the matched filter and peak detector, then the linker and the link store, and the report formatter at the east edge beside the ``trk_`` pins. The link store is placed R0 north of the linker, with its lower left corner near (2,150 um, 1,300 um) from the core's southwest corner, so that its read port faces the register block and its write port faces the linker. The AXI4-Lite pins and the register block are at the north edge over the east half. The clock, reset and scan pins are on the south edge near the southeast corner.

Macro pins and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

Macros lie on the manufacturing grid with a 10 um halo and leave no standard-cell row under 14 um beside them, because such rows get no taps. Soft blockages are placed in the mouths of the channels where global routing shows crowding. The macros' address and mask pins allow a transition of only 0.04 ns, which no cell meets at the slow corner. Each such pin therefore gets a strong driver beside it and is listed as a macro pin limit with that reason. Because the read address is split over three edges, its drivers for each macro stand in the read channel, in the write channel and in the gap or east margin beside the right edge. Signals use met1 to met4, and power uses met4 and met5 only. Pin sides and counts are given in the Integration notes, section Pins.

Clock tree
----------

The clock enters far from the lanes and the history macros, and met1 to met4 are blocked over the macros. A placed, buffered trunk of ``clkbuf_16`` on a wide non-default rule on met3 and met4 runs from the southeast clock pins to five taps: one over each macro column in each read channel, and one at the centre of the east region. The tree builder balances the leaves below the taps. No clock gate stands between the read-channel taps and the lane flip-flops, since the lanes run on every beat of an exposure.

The farthest tap is over the west column in read channel 2, near (390 um, 1,580 um) from the core's southwest corner. It is about 2,790 um west and 1,590 um north of the clock pins, 4.4 mm in a straight Manhattan route, and about 4.5 mm with the detours round the link store and into the channel mouth.

.. list-table::
   :header-rows: 1

   * - Part, slow corner
     - Derivation
     - Delay
   * - Trunk to the farthest tap
     - 4.5 mm at about 0.5 ns/mm of ``clkbuf_16``
     - 2.25 ns, limit 2.3 ns
   * - Leaf levels
     - two buffer levels with their wires, about 0.45 ns each
     - 0.9 ns
   * - Insertion to the farthest lane flip-flop
     -
     - 3.2 ns
   * - Limit
     -
     - 3.5 ns

These figures are estimates until the first clock tree is built. Flip-flops nearer the pins, and those behind clock gates in the east region, are delayed by the tree builder to the same insertion. The skew limit is 0.6 ns at the slow corner over every flip-flop and macro clock pin of both clocks.

``cfg_clk`` gets a separate trunk to the register block, balanced to the same insertion delay as ``clk``, because the crossing paths between the domains are checked for hold at the shared edge.

A trial tree on the first placed database checks the budget. If the farthest lane flip-flops exceed 3.2 ns, the floorplan is redesigned before RTL freeze, for example with all eight history macros in two rows along the south edge.

Power
-----

Standard-cell rails on met1 are strapped by vertical met4 straps and horizontal met5 straps. The met5 straps are the block's supply pins, and the chip's grid joins them at the west and east edges only. The static drop must stay within 3% of the supply on each rail.

Power estimate
~~~~~~~~~~~~~~

Each SRAM is taken at 8 mW, as the requirements state. The logic's power is estimated at the typical corner (1.80 V) and 80 MHz, with every flip-flop clocked on every cycle. This is an estimate until the workload's power is measured on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Power
   * - SRAM macros
     - 9 x 8 mW
     - 72 mW
   * - Clock
     - 11,500 flip-flops x 46 fJ a cycle (clock pin and internal energy of the scan flip-flop) x 1.25 for the tree x 80 MHz
     - 53 mW
   * - Data
     - 46,400 cells x activity 0.15 x 10 fF x (1.8 V)² x 80 MHz
     - 18 mW
   * - Total
     -
     - 143 mW, 79 mA at 1.80 V

The grid is sized for 100 mA, about 25% above the estimate.

Drop budget
~~~~~~~~~~~

Sign-off analyses the static drop at its default power corner, the typical one at 1.80 V, where 3% is 54 mV. The grid is designed to 3% of the slow corner's 1.60 V supply, 48 mV, so that it meets the limit at either supply. The drops of the levels add, so the budget is shared between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Estimate at 100 mA
   * - met5 straps, fed from the west and east edges
     - 40 mV
     - 18.8 mV (uniform load)
   * - met4 straps, met1 rails and the vias between them
     - 8 mV
     - under 2 mV
   * - Total
     - 48 mV
     -

met5 straps
~~~~~~~~~~~

A strap of resistance R fed at both ends and carrying a total current I, drawn uniformly along its length, drops I R / 8 at its middle. A load concentrated at the middle would drop I R / 4, so the uniform figure is held to half of the met5 share, 20 mV. Each strap runs the die width, 3,214.8 um, at the met5 sheet resistance of about 0.0285 ohm/sq. The straps of each net are 108.8 um apart and the two nets alternate every 54.4 um, which gives at least 19 straps of each net over the core height of 2,121.6 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Strap width
     - chosen
     - 3.2 um
   * - Strap resistance R
     - 0.0285 ohm/sq x 3,214.8 um / 3.2 um
     - 28.6 ohm
   * - Current a strap
     - 100 mA / 19
     - 5.26 mA
   * - Drop at the middle
     - 5.26 mA x 28.6 ohm / 8
     - 18.8 mV

At the estimated 79 mA the drop is 15.0 mV. The straps cross the history macros, whose supply rings are on met3 and met4, and connect to the ring's met4 sides at each crossing.

met4 straps and met1 rails
~~~~~~~~~~~~~~~~~~~~~~~~~~

The met4 straps are 1.6 um wide, with the straps of each net 54.28 um apart. For a static check the densest logic is taken at three times the mean logic current density of 12.2 mA/mm2 (the logic's 71 mW at 1.80 V plus 30%, over the 4.21 mm2 of core outside the macros).

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Resistance
     - Drop
   * - met4 strap, 108.8 um between met5 straps of its net, feeding 54.28 um of rows
     - 36 mA/mm2 x 54.28 um x 108.8 um = 0.22 mA
     - 0.047 ohm/sq x 108.8 um / 1.6 um = 3.2 ohm
     - 0.09 mV
   * - met1 rail, 54.28 um between met4 straps, one 2.72 um row
     - 36 mA/mm2 x 2.72 um x 54.28 um = 5.4 uA
     - 0.125 ohm/sq x 54.28 um / 0.48 um = 14.1 ohm
     - 0.01 mV
   * - met1 rail in a write channel that no met5 strap of its net crosses, 683 um between the gaps
     - 36 mA/mm2 x 2.72 um x 683 um = 68 uA
     - 0.125 ohm/sq x 683 um / 0.48 um = 178 ohm
     - 1.5 mV

The macros cut the met4 straps of a write channel off from the rest of the grid. A 50 um or 60 um write channel can lie between two met5 straps of one net, and its rails of that net are then fed from the full-height met4 straps in the gaps beside the macros, which the last row covers. The levels below met5 therefore stay well within their share. The vias at each crossing carry at most a few milliamperes and are left to the analysis. The margin of the budget covers the power estimate, which will be replaced by the workload's measured power.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6 hold the pixel domain and are balanced by location, and chain 7 holds the register domain, so no chain crosses clocks. Chain 7 is shorter than the others. The chains are stitched by location after a first global placement.

Clock gates are inserted through ``tdp_clock_gate`` for the row buffers, the peak detector, the linker slots and the registers. They pass the clock while ``scan_en`` is 1. The lanes are not gated. Each gate sits below the east-region tap or the register trunk, and none stands between a read-channel tap and the lanes.

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

The RTL is pipelined for 12.0 ns, so that closure at 80 MHz has margin and the ECO to 83.3 MHz needs only sizing. At the slow corner (ss, 1.60 V, 100 C) with 5% OCV a stage leaves about 9.5 ns of logic.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 12.00
   * - Setup uncertainty
     - -0.35
   * - Clock to output of the launching scan flip-flop (``sdfxtp_1``)
     - -0.75
   * - Setup of the capturing flip-flop
     - -0.45
   * - 5% OCV on the clock paths below their common point, for a path between two regions
     - -0.30
   * - Left for the data path
     - 10.15
   * - After the 5% late derate on the data path (10.15 / 1.05)
     - 9.67
   * - Logic, allowing about 0.2 ns of wire
     - about 9.5

This is about eight full-adder delays (``fa_1`` takes about 1.1 ns from an input to its sum at the slow corner).

Half-cycle SRAM read
~~~~~~~~~~~~~~~~~~~~

The macro gives its read data after the falling edge of ``clk1``, and the capture flip-flop takes it on the next rising edge. The macro's timing view is typical only, so these figures are estimates. The constraints add 10% to the macro's own delays for the slow corner and take 10% off them for the fast one.

.. list-table::
   :header-rows: 1

   * - Item
     - 12.5 ns
     - 12.0 ns
   * - Half period
     - 6.25
     - 6.00
   * - ``dout1`` after the falling edge (typical view at full load, plus 10%)
     - -0.58
     - -0.58
   * - Setup of the capture flip-flop at the slow corner
     - -0.45
     - -0.45
   * - Setup uncertainty
     - -0.35
     - -0.35
   * - Left for the ``dout1`` wire, local skew and the slow-corner access
     - 4.87
     - 4.62

The remainder must also cover the duty-cycle distortion of the tree, the difference between its rising and falling insertion at the macro pin. Only a slow-corner access of about 5 ns, against the typical 0.53 ns, would use up the remainder.

Crossing paths
~~~~~~~~~~~~~~

A path from ``cfg_clk`` to ``clk``, or back, is checked for setup over one pixel clock period and for hold at the shared edge. Hold therefore depends on the balance of the two trees, and their insertion delays are built to match.

Paths at risk
~~~~~~~~~~~~~

* The clock insertion delay to the far lanes.
* The half-cycle SRAM read.
* The gate-and-claim loop at 64 slots, estimated at about 5 ns at the slow corner.
* The long wires from the read channels to the filter.
* The crossing paths between ``cfg_clk`` and ``clk``.

Hold is checked at the slow and fast corners with 50 ps uncertainty. The port budgets are given in the Integration notes, section Port timing.

Timing ECO
~~~~~~~~~~

The 83.3 MHz revision is reached by timing ECO rounds on the frozen database. The RTL, floorplan, pins, macros, power grid, clock tree and scan order stay as they are, and all rounds together may resize, add or move at most 4% of the standard cells. Each round is proved equivalent to the frozen RTL and signed off against the same limits, and its WNS is recorded.
