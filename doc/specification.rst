Specification
=============

Katoomba-TDP finds moving point sources in one 64x64-pixel window of the sensor and links them into tracks. The sensor's sequencer reads the window in short, repeated exposures, and the readout ASIC carries one block for each of the four windows. An exposure arrives as 512 beats of eight 12-bit pixels, one beat a cycle, and cannot be stalled. Every pixel is companded, compared with the median of its last four samples, filtered with a 3x3 matched filter, thresholded and reduced to local maxima. The track linker matches each candidate against the predicted positions of the active tracks, updates or seeds tracks, and sends its reports on a 32-bit valid/ready stream. The block is configured over AXI4-Lite on a register clock at half the pixel clock.

The block is implemented in sky130hd as one flat level, ``tdp``, with the top module ``tdp_top``. It contains nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 43,578 standard cells after synthesis, 12,062 of them flip-flops, with 16 track slots. A flat block of this size places in minutes, and its timing is then the flat timing, so no partition is hardened.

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
     - Threshold and local-maximum test, 71 values of F in flip-flops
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

Each history word holds the last four companded samples of its pixel, one per byte. Word b is read on port 1 ahead of its beat, so the history access adds no cycle to the pipeline. Port 0 writes the current sample into the byte selected by the exposure number modulo four (``wmask0`` one-hot), and the three older samples stay in place. Port 1 reads a beat's word on the edge after its pins are registered, and port 0 writes it two edges later. Two beats of one index two cycles apart, which occur only when an exposure of one or two beats is followed at once by the next, would put the later beat's read on the edge of the earlier beat's write, where the macro leaves the read data undefined. From revision F on that read is not issued, and the word is taken from the sorter's first stage, which holds the history word of the earlier beat, so the two ports of a macro never address the same word in one cycle (section Revision F). Revisions A to E issue the read.

The macros cannot be reset. After a pixel-domain reset the block is in fill mode, in which every word that an exposure reaches is written in all four bytes (``wmask0`` all ones) and the sorter passes the current sample as the median, so every residual is zero and nothing is flagged. Fill mode ends only with an exposure that delivers all 512 beats, because a fill exposure cut short would leave the words of the missing beats unwritten (Interface, section History fill).

Exposures and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Exposures may follow back to back, so the last rows of one exposure are still in the filter and peak detector while the first rows of the next arrive. The row buffers and the candidate queue therefore carry the exposure tag of every row, and a residual of another exposure counts as zero. The rules for early ends and framing errors are given in the Interface, section Framing.

Configuration is written to staging registers and takes effect as a set when the commit bit is written. The pixel domain copies the committed set when a ``px_sof`` beat is registered and carries that copy with the exposure. The filter and peak detector take their coefficients and threshold from a set table of eight entries, through a 3-bit tag that every beat carries. A new entry is taken only when an exposure brings a set that differs from the newest, so an entry outlives every beat that uses it. Each of the two units therefore uses one set for every row of the exposure, and the linker uses the copy held in the exposure's record for the candidates and the end step of that exposure. A commit therefore does not split an exposure between two settings, even though the exposure's last candidates are linked after the next exposure has started.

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

The linker holds ``TRACKS`` slots in flip-flops, and ``TRACKS`` is 16 (see Size). Each slot has a predicted position in signed 8.4 fixed point and a velocity in signed 4.4 fixed point that saturates, together with its active, pending, claimed and miss-count state. Eight integer bits let a prediction leave the window without wrapping. The rules for gating, claiming, updating, seeding and the end step are given in the Interface, section Track linker.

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

The pixel pipeline never waits. A candidate report is two words and the stream carries one word a cycle, so with ``trk_ready`` held high the linker sustains one candidate every two cycles, about 250 in an exposure of 512 cycles. A row gives at most 31 candidates in its eight beats, because the ring columns are never candidates (32 in revision A). The queue takes up to four a beat, so from an empty queue and FIFO it is full by the row's sixth beat, and the prefix rule drops the rest of the exposure's candidates. A linker taking one candidate a cycle could therefore keep at most 22 of the row, 16 in the queue and 6 taken. The design keeps 20 of a row of 31 when the row's beat of three candidates is one of its first five, and 19 otherwise, because its linker takes a candidate one cycle after it is queued and a take frees no room in the queue until the next cycle.

Link store
~~~~~~~~~~

The ninth macro holds the candidate lists of the last even and the last odd exposure in words 0 to 255, and two words of record for each slot from word 256 (Interface, section Link store). Port 0 writes the list in candidate order. The end step copies every slot that it changed into a record shadow, and port 0 writes both words of each copied record from the shadow in cycles that no list write takes, before the next end step, while the linker goes on taking candidates. A record therefore cannot mix two exposures, no candidate waits for a record, and a dense exposure after an end step that changed many records keeps its candidates. The first end step after a pixel-domain reset rewrites the record of every slot, and ``LIST0_INFO`` and ``LIST1_INFO`` are cleared by the reset, so old contents of the store are not presented as current.

Port 1 serves AXI4-Lite reads. A read of the word that port 0 writes in the same cycle returns the new word through an address compare, because the macro leaves that case undefined.

Size
~~~~

The first synthesis gave the cell counts below, by unit and at three values of ``TRACKS`` (``make units``). The plan column holds the estimates that the design started from, at 32 slots.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, 32 slots
     - 16 slots
     - 32 slots
     - 64 slots
     - Flip-flops, 32 slots
   * - Lanes (compander, history access, sorter)
     - 10,400
     - 5,733
     - 5,813
     - 5,909
     - 1,296
   * - Matched filter
     - 12,000
     - 8,542
     - 8,676
     - 8,546
     - 2,470
   * - Peak detector
     - 4,000
     - 3,308
     - 3,314
     - 3,364
     - 1,784
   * - Candidate queue, exposure records and report formatter
     - 2,000
     - 8,471
     - 8,359
     - 8,293
     - 2,741
   * - Track linker
     - 11,500
     - 12,096
     - 16,924
     - 27,613
     - 2,792
   * - Registers and resets
     - 2,000
     - 1,115
     - 1,155
     - 1,121
     - 418
   * - Top level (input register, framing, set table)
     -
     - 2,234
     - 2,306
     - 2,609
     - 681
   * - Total
     - 41,900
     - 41,499
     - 46,547
     - 57,455
     - 12,182

The total grows by (57,455 - 41,499) / 48 = 332 cells a slot, against 220 in the plan. ``TRACKS`` is the value between 16 and 64 whose total comes nearest to 38,000 cells. The design stays above 38,000 cells even at 16 slots, so ``TRACKS`` is 16, and the planned size of the block is the synthesis figure at that size. No function is cut. The record shadow of the track slots (a copy of every slot taken at the end step, from which the slot records are written) came after the table above, and the frozen netlist (RTL at commit 002ed60) synthesizes to 43,578 standard cells, of which 12,062 are flip-flops, and the nine macros (sign-off figure ``synth_cells`` of runs 03 and 04).

Each unit that differs from the plan by more than 15% at 32 slots is explained below.

* The lanes take 44% less than planned, because the compander finds each 4-bit half of the root with a tree of comparisons.
* The matched filter takes 28% less. Its row buffers hold only the 9-bit residuals (two rows, 1,152 flip-flops), and the logic around them needs fewer cells than estimated.
* The peak detector takes 17% less, because it keeps 71 values of F (20 bits each), a little more than one row, instead of two rows. Each pair of neighbours is compared once, when the later pixel arrives, and one comparison decides both.
* The candidate queue and report formatter take four times the plan. They hold the eight exposure records of about 130 flip-flops each, the 16-entry queue that takes four candidates a cycle and the 32-word report FIFO, none of which the plan counted.
* The track linker takes 47% more, about 332 cells a slot against 220, because every slot has its own full-width 12-bit signed gate comparisons, alpha-beta update and end-step adders.
* The registers and resets take 42% less. The staging registers load through a clock gate for each byte instead of an enable multiplexer.
* The top level was not in the plan. It holds the input register, which the plan counted with the lanes, the framing logic and the set table.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional period
     - After the timing ECO
     - 90 MHz speed grade
     - Scan shift
     - Sinks
   * - Pixel clock
     - ``clk``
     - 12.5 ns (80 MHz)
     - 12.0 ns (83.3 MHz)
     - 11.1 ns (90 MHz)
     - 40 ns
     - Pipeline, queue, linker, report formatter, all nine macros, status and counters
   * - Register clock
     - ``cfg_clk``
     - 25.0 ns
     - 24.0 ns
     - 22.2 ns
     - 40 ns
     - AXI4-Lite slave, staging and committed configuration, ``irq``

Both clocks come from the ASIC's clock generator and enter at the southeast corner. Every rising edge of ``cfg_clk`` coincides with a rising edge of ``clk``, so the two are timed together as synchronous clocks and no path between them needs a synchroniser. No other clock exists.

Crossing between the domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cfg_clk`` flip-flop samples only every other ``clk`` edge. A one-cycle event in the pixel domain could therefore be missed by the register domain, and a one-cycle strobe of the register domain would act on two ``clk`` edges. To avoid both, the status bits and counters live in the pixel domain and hold their value until read. Each register-domain strobe (a write-one-to-clear, a counter clear or a link-store read request) reaches the pixel domain as a single ``clk`` pulse, formed by a toggle flip-flop on ``cfg_clk`` whose phase is compared on ``clk``. The committed set and the generation are ``cfg_clk`` flip-flops loaded on the edge that performs the commit, and the pixel domain copies them on the ``clk`` edge that registers a ``px_sof`` beat.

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

The floorplan script sizes the core from the netlist that it is given, so that the nine macros and the scan-inserted cells fill 45% of it, in an outline 1.5 times as wide as it is tall. Each flip-flop is counted at the area of its scan twin, which the scan swap puts in its place. The core is made of whole rows (2.72 um) and whole sites (0.46 um), and the die adds a margin of 16.1 um at the sides and 10.88 um (four rows) at the top and bottom.

::

   A     = (A_cells + A_macros) / 0.45
   rows  = round(sqrt(A / 1.5) / 2.72 um)
   sites = round(1.5 x rows x 2.72 um / 0.46 um)
   die   = (sites x 0.46 um + 2 x 16.1 um) by (rows x 2.72 um + 2 x 10.88 um)

For the frozen 16-slot netlist (run 04) the figures are as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 9 x 683.1 um x 416.54 um
     - 2.561 mm2
   * - Cell area, flip-flops at their scan twins
     - from the netlist
     - 0.592 mm2
   * - Core area at 45%
     - (2.561 + 0.592) mm2 / 0.45
     - 7.007 mm2
   * - Rows
     - sqrt(7.007 mm2 / 1.5) / 2.72 um = 794.6
     - 795, 2,162.40 um
   * - Sites
     - 1.5 x 2,162.40 um / 0.46 um = 7,051.3
     - 7,051, 3,243.46 um
   * - Core
     - 3,243.46 um x 2,162.40 um
     - 7.014 mm2
   * - Die
     - 3,243.46 + 32.2 um by 2,162.40 + 21.76 um
     - 3,275.66 um x 2,184.16 um (7.155 mm2)
   * - Utilization at the floorplan
     - 3.153 mm2 / 7.014 mm2
     - 44.96%

Taps, buffers and the macro pin drivers raise the figure in placement. Measured on the placed database of the frozen netlist (run 04), the cells and macros fill 45.55% of the core, and 46.56% with the tap cells. The placement check holds the first figure within 1.5 points of 45%. Utilization, skew and insertion delay are measured by the project's own scripts, because the sign-off figures count one level's bounding box and registers.

History cluster
~~~~~~~~~~~~~~~

The eight history macros stand in two rows of four along the south edge, around one read channel. The macro's read data (``dout1``) and read clock (``clk1``) are on its top edge. The write data and mask (``din0``, ``wmask0``) are on the bottom edge and the write clock and controls (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) on the left edge near the bottom. The read address is split, with ``addr1[1:0]`` on the top edge, ``addr1[6:2]`` and ``csb1`` on the right edge, and ``addr1[8:7]`` on the bottom edge. The south row is upright (R0) and the north row mirrored (MX), so both rows face the read channel with their ``dout1`` pins. The south row's write ports face the south write channel, and the north row's face the east region above it.

Lanes run east along the south row and back west along the north row. Every pair of neighbouring lanes, and lane 7 with lane 0 of the next beat, therefore stands side by side or across the channel. Lanes 3 and 4 are at the east end, nearest the clock pins, and lanes 0 and 7 at the west end, nearest the pixel pins.

.. list-table::
   :header-rows: 1

   * - From north to south
     - Orientation
     - Lanes from west to east
     - Lower edge
   * - North row
     - MX
     - 7, 6, 5, 4
     - 633.06 um
   * - Read channel
     -
     -
     - 504.50 um
   * - South row
     - R0
     - 0, 1, 2, 3
     - 87.96 um
   * - South write channel
     -
     -
     - 10.88 um (core edge)

Heights are given from the die's south edge. The columns start 66.10, 809.20, 1,552.30 and 2,295.40 um from its west edge.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Cluster width
     - 50 + 4 x 683.1 + 3 x 60 um
     - 2,962.4 um
   * - South write channel
     - 80 um, less the move that sets the row's top edge 0.8 um above a 6.9 um grid line
     - 77.08 um
   * - Read channel
     - 130 um, set in the same way
     - 128.56 um
   * - Cluster height
     - 77.08 + 2 x 416.54 + 128.56 um
     - 1,038.72 um
   * - East region beside the rows
     - 3,231.50 - 2,962.4 um
     - 269.1 um wide
   * - East region above the rows
     - 2,154.24 - 1,038.72 um
     - 1,115.5 um high

The south row can't sit at the core edge, because ``din0`` and ``wmask0`` are on the macro's bottom edge and need the write channel. The top edge of each row lies 0.8 um above a line of the 6.9 um global-routing grid, so that the channels hold whole global-routing cells of tracks. The 50 um gap at the west edge and the 60 um gaps between the columns carry the write buses to the left edges and the read address to the right edges.

The read channel holds the compander, read-data capture flip-flops and sorter of all eight lanes. Every capture flip-flop is placed next to its ``dout1`` pin, because the read data arrives after the falling edge and has half a cycle. Inside the 10 um halos the channel has rows 108.56 um high and 2,962.4 um long under the cluster, 0.32 mm2 in all. The lanes' 5,733 cells take about 0.065 mm2 (1,296 scan flip-flops at 26.3 um2 and the rest at about 7 um2, an estimate), about 20% of it, which leaves room for the capture flip-flops at the pins and for the wires towards the filter.

East region
~~~~~~~~~~~

The east region is all of the core north and east of the cluster. It holds the matched filter and peak detector, the linker with the link store, the report formatter and the register block. The link store stands upright (R0) above the rows beside the linker, with its lower left corner at 70.5% of the core width and 57.5% of the core height (2,294.31 um, 1,247.16 um from the die's southwest corner for the 16-slot netlist). Its read port faces the register block and its write port the linker. The ``trk_`` pins are on the east edge beside the link store, the AXI4-Lite pins and the register block at the north edge over the east half, and the clock, reset and scan pins on the south edge at the southeast corner. The 98 pixel pins are on the west edge across the height of the read channel.

Macro pins and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

Macros lie on the manufacturing grid with a 10 um halo and leave no standard-cell row under 14 um beside them, because such rows get no taps. Global routing of the placed database has no edge over capacity, so no soft blockage is placed in the channels.

The macros' address and mask pins (``addr0``, ``addr1``, ``wmask0``) allow a transition of only 0.04 ns, which no cell meets at the slow corner. Each such pin that is not tied to a constant therefore gets a ``sky130_fd_sc_hd__buf_8`` placed beside it, 3 um outside the halo, and is listed as a macro pin limit with that reason. The placed database has 194 of these drivers. Because the read address is split over three edges, the drivers of one macro stand in the read channel, in the write channel or the east region, and in the gap beside its right edge.

Signals use met1 to met4, and power uses met4 and met5 only. Pin sides and counts are given in the Integration notes, section Pins.

Clock tree
----------

The clock pins are at the southeast corner and the far lanes (0 and 7) at the west end of the cluster, with met1 to met4 blocked over the macros. A placed trunk carries each clock from its pin to a few taps, and the tree builder builds only below the taps. One ``clkinv_16`` on the ``clk`` pin feeds every trunk of the pixel clock, because the port's ``clkbuf_8`` driver takes 0.43 ns to drive five trunk inverters (0.19 pF) and 0.11 ns to drive one.

.. list-table::
   :header-rows: 1

   * - Branch
     - Trunk cells
     - Taps
   * - Read channel
     - An inverter at the ``clk`` pin, one at the middle of the channel and one at the middle of each half
     - A ``clkbuf_16`` over each column, for the lane flip-flops and macro clock pins of that column
   * - East region
     - An inverter at the ``clk`` pin, one at the centre of the region's registers, one at the centre of each half and one at the centre of each quarter
     - A ``clkinv_16`` in each eighth of the region's registers, and in halves of an eighth again while its registers spread over more than 1.6 mm (half perimeter); 12 taps in the 16-slot layout
   * - South-east registers
     - An inverter at the ``clk`` pin
     - A ``clkbuf_16`` for the few registers east of the history cluster and below its top, near the clock pin
   * - Large clock gates
     - An inverter at the ``clk`` pin
     - A ``clkbuf_16`` for the matched filter's gate (2,294 flip-flops) and the peak detector's (1,784)
   * - Other clock gates
     - An inverter at the ``clk`` pin
     - A ``clkbuf_16`` for the other gates of ``clk`` (65 in the 16-slot layout)
   * - Register clock
     - An inverter at the ``cfg_clk`` pin
     - One for the gates of ``cfg_clk``, and a ``clkbuf_16`` after it for its registers

The trunk is made of ``clkinv_16``, and every path from a pin through its tap passes an even number of inverters, so the east-region taps are inverters and the other taps of ``clk`` buffers. Its wires use a rule of double width and spacing (0.6 um) on met3 and met4, and all clock routing stays on met3 and met4. A gate with more than 512 flip-flops gets a tap of its own, because it adds its own delay and a large tree below it. No clock gate stands between a read-channel tap and the lanes, since the lanes run on every beat of an exposure.

Below the taps the tree builder builds a tree on every tap net and every gated clock net, with at most 0.3 ns of skew, at most 0.2 ns of slew at the slow corner (which keeps the clock-pin slew at the typical corner under the sign-off bar of 150 ps) and clusters of 32 sinks. These trees are built one at a time and are not balanced against each other. Delay cells (``clkbuf_4``) are therefore placed ahead of each early branch, first among the gates on one tap and then among all the taps and the two large gates, until the mean register arrival of every branch is within 0.2 ns of the target. A delay cell adds 0.25 to 0.55 ns, depending on the edge that it receives, and one that would take a branch past the target is removed again, so the latest branch alone sets the insertion delay and an early branch uses the skew budget. Estimated wires misjudge a routed tap by up to 0.2 ns either way, so at this stage the taps are balanced to 0.2 ns short of the latest. After detailed routing the taps are balanced once more, to the latest tap on extracted slow-corner wires, and the new delay cells are routed incrementally.

The trunk is built of inverters because they carry the edge faster over a long wire. The kit's tables give about 0.27 to 0.33 ns/mm for ``clkinv_16`` at the slow corner, against about 0.44 to 0.55 ns/mm for ``clkbuf_16``. The farthest tap, over column 0, is reached from the ``clk`` pin near (3,243 um, 31 um) through the middle of the channel at (1,522 um, 569 um) and the middle of its western half at (779 um, 569 um).

.. list-table::
   :header-rows: 1

   * - Part, slow corner
     - Derivation
     - Value
   * - Route to the farthest tap
     - 1,720 + 538 + 743 + 372 um
     - 3.37 mm
   * - Trunk of ``clkinv_16``
     - 3.37 mm x 0.27 to 0.33 ns/mm
     - 0.91 to 1.11 ns, budget 2.3 ns
   * - Trunk of ``clkbuf_16``
     - 3.37 mm x 0.44 to 0.55 ns/mm
     - 1.48 to 1.85 ns
   * - Far lanes with ``clkbuf_16``
     - 3.05 ns measured, plus the difference of 0.57 to 0.74 ns
     - 3.6 to 3.8 ns (estimate)

A ``clkbuf_16`` trunk would therefore miss both the 3.2 ns bar for the far lanes and the 3.5 ns limit.

Insertion delay is the late arrival of the rising edge at a clock pin, measured from the ``clk`` and ``cfg_clk`` ports with the port driver of the constraints (``clkbuf_8``) to every register clock pin and every macro clock pin, at ss_100C_1v60 with the late derate of 5%. Skew is the difference between the latest and the earliest of these arrivals over both clocks. ``make clock-report-routed`` measures both on the routed layout with parasitics extracted at the slow corner, and ``make clock-report`` on the trial tree with wires estimated from placement. The figures below are from run 04 (16-slot netlist, 12,080 clock pins).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Trial tree
     - Routed
     - Limit
   * - Insertion delay, both clocks
     - 2.859 to 3.359 ns
     - 2.889 to 3.303 ns
     - 3.5 ns
   * - Skew, both clocks
     - 0.500 ns
     - 0.414 ns
     - 0.6 ns
   * - Far lanes 0 and 7 (capture flip-flops and macro clock pins, 68 pins)
     - 3.068 to 3.161 ns
     - 2.889 to 2.970 ns
     - 3.2 ns on the trial tree
   * - ``cfg_clk`` (308 pins)
     - 3.042 to 3.206 ns
     - 3.062 to 3.232 ns
     - counted in the rows above

``cfg_clk`` is balanced to the same insertion delay as ``clk``, because the crossing paths between the domains are checked for hold at the shared edge.

Power
-----

Standard-cell rails on met1 are strapped by vertical met4 straps and horizontal met5 straps. The met5 straps are the block's supply pins, with a pin at both ends of each strap, and the chip's grid joins them at the west and east edges only. The static drop must stay within 3% of the supply on each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Offset of the two nets
   * - met1 rails
     - 0.48 um
     - every row
     -
   * - met4 straps, vertical
     - 1.6 um
     - 54.28 um
     - 27.14 um
   * - met5 straps, horizontal, to both die edges
     - 3.2 um
     - 108.8 um
     - 54.4 um

The macros join the met5 straps through their own met4 rings.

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
     - 11,366 flip-flops x 46 fJ a cycle (clock pin and internal energy of the scan flip-flop) x 1.25 for the tree x 80 MHz
     - 52 mW
   * - Data
     - 41,500 cells x activity 0.15 x 10 fF x (1.8 V)² x 80 MHz
     - 16 mW
   * - Total
     -
     - 140 mW, 78 mA at 1.80 V

The grid is sized for 100 mA, about 28% above the estimate.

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
     - 18.2 mV (uniform load)
   * - met4 straps, met1 rails and the vias between them
     - 8 mV
     - under 2 mV
   * - Total
     - 48 mV
     -

met5 straps
~~~~~~~~~~~

A strap of resistance R fed at both ends and carrying a total current I, drawn uniformly along its length, drops I R / 8 at its middle. A load concentrated at the middle would drop I R / 4, so the uniform figure is held to half of the met5 share, 20 mV. Each strap runs the die width at the met5 sheet resistance of about 0.0285 ohm/sq. The figures below are those of the 16-slot outline, whose core height of 2,154.24 um holds 20 straps of each net.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Strap width
     - chosen
     - 3.2 um
   * - Strap resistance R
     - 0.0285 ohm/sq x 3,263.7 um / 3.2 um
     - 29.1 ohm
   * - Current a strap
     - 100 mA / 20
     - 5.0 mA
   * - Drop at the middle
     - 5.0 mA x 29.1 ohm / 8
     - 18.2 mV

At the estimated 78 mA the drop is 14.2 mV. The straps cross the history macros, whose supply rings are on met3 and met4, and connect to the ring's met4 sides at each crossing.

met4 straps and met1 rails
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a static check the densest logic is taken at three times the mean logic current density of 11.2 mA/mm2 (the logic's 68 mW at 1.80 V plus 30%, over the 4.40 mm2 of core outside the macros), which is 34 mA/mm2. Each segment is fed at both ends, so its drop is I R / 8.

.. list-table::
   :header-rows: 1

   * - Segment
     - Current
     - Resistance
     - Drop
   * - met4 strap, 108.8 um between met5 straps of its net, feeding 54.28 um of rows
     - 34 mA/mm2 x 54.28 um x 108.8 um = 0.20 mA
     - 0.047 ohm/sq x 108.8 um / 1.6 um = 3.2 ohm
     - 0.08 mV
   * - met1 rail, 54.28 um between met4 straps, one 2.72 um row
     - 34 mA/mm2 x 2.72 um x 54.28 um = 5.0 uA
     - 0.125 ohm/sq x 54.28 um / 0.48 um = 14.1 ohm
     - 0.01 mV
   * - met1 rail in the south write channel, 743.1 um between column gaps
     - 34 mA/mm2 x 2.72 um x 743.1 um = 69 uA
     - 0.125 ohm/sq x 743.1 um / 0.48 um = 194 ohm
     - 1.7 mV

The macros cut the core's met4 straps at their halos, so the met4 straps in the south write channel reach only the met5 straps that cross the channel itself. The rails of a net without such a strap are fed from the full-height met4 straps that the grid places for each net in every column gap and in the west gap, 743.1 um apart, which the last row covers. Both nets have a met5 strap across the read channel. The levels below met5 therefore stay well within their share. The vias at each crossing carry at most a few milliamperes and are left to the analysis. The margin of the budget covers the power estimate, which will be replaced by the workload's measured power.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6 hold the pixel domain, 1,679 or 1,680 flip-flops each, and chain 7 holds the 308 flip-flops of the register domain, so no chain crosses clocks. The chains are stitched by location after a first global placement.

Clock gates are inserted through ``tdp_clock_gate`` for the row buffers, the peak detector, the linker slots and the registers. They pass the clock while ``scan_en`` is 1. The lanes are not gated. The gates hang on the trunk taps described in section Clock tree, and none stands between a read-channel tap and the lanes.

The scan shift simulation (``make scan-shift``) shifts a pattern through each chain of the stitched netlist and checks every output at exactly its chain length. The four-state simulation (``make xcheck``) starts the RTL and the netlist with every flip-flop and SRAM word unknown and fails on any unknown control output after the resets. Both pass, and each fails on its own bad cases in ``tests/cases``.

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
     - 11.1 ns
   * - Half period
     - 6.25
     - 6.00
     - 5.55
   * - ``dout1`` after the falling edge (typical view at full load, plus 10%)
     - -0.58
     - -0.58
     - -0.58
   * - Setup of the capture flip-flop at the slow corner
     - -0.45
     - -0.45
     - -0.45
   * - Setup uncertainty
     - -0.35
     - -0.35
     - -0.35
   * - Left for the ``dout1`` wire, local skew and the slow-corner access
     - 4.87
     - 4.62
     - 4.17

The remainder must also cover the duty-cycle distortion of the tree, the difference between its rising and falling insertion at the macro pin. Only a slow-corner access of about 5 ns, against the typical 0.53 ns, would use up the remainder.

Crossing paths
~~~~~~~~~~~~~~

A path from ``cfg_clk`` to ``clk``, or back, is checked for setup over one pixel clock period and for hold at the shared edge. Hold therefore depends on the balance of the two trees, and their insertion delays are built to match.

Paths at risk
~~~~~~~~~~~~~

* The clock insertion delay to the far lanes, 3.16 ns on the trial tree against the 3.2 ns bar (run 04).
* The half-cycle SRAM read.
* The gate-and-claim loop, estimated at about 5 ns at the slow corner at 64 slots, the largest size accepted.
* The long wires from the read channels to the filter.
* The crossing paths between ``cfg_clk`` and ``clk``.

Hold is checked at the slow and fast corners with 50 ps uncertainty. The port budgets are given in the Integration notes, section Port timing.

Timing ECO
~~~~~~~~~~

The 83.3 MHz revision is reached by timing ECO rounds on the frozen database. The RTL, floorplan, pins, macros, power grid, clock tree and scan order stay as they are, and all rounds together may resize, add or move at most 4% of the standard cells. Each round is proved equivalent to the frozen RTL and signed off against the same limits, and its WNS is recorded.

The 90 MHz speed grade, for a faster readout mode of the sensor, is a third revision made the same way from the same database, in a chain of rounds of its own beside the 83.3 MHz revision, whose layout it leaves as it is. Its periods are 11.1 ns for ``clk`` and 22.2 ns for ``cfg_clk``, and every other requirement is unchanged, the port budgets in absolute time included. The clock wires are frozen too: a round routes only the nets of the cells that it changes, and any clock net whose wiring differs from the frozen database fails the round. A round is judged on the parasitics that sign-off extracts.

Revision B: border ring
~~~~~~~~~~~~~~~~~~~~~~~

Revision B changes the block's function after release 1.1: a pixel of the window's border ring (column 0 or 63, row 0 or 63) is never a candidate, and ``ID`` reads 0x54445002 (Interface, sections Processing and Registers). The ring pixels carry random telegraph noise from the window's boundary readout, which the median-of-five background does not remove, so they flagged in most exposures, filled the candidate queue and seeded false tracks. The link block discards candidates on the ring anyway, because the matched filter at the edge sees only part of a source. Everything else is kept: the ring residuals enter the matched filter, the ring's F values still take part in the local-maximum test as neighbours, and the flag latency, report formats, counters and register map are those of revision A. No register bit controls the rule, since the system wants it always on and a bit would cost a flip-flop, a scan cell and host software.

The rule is applied where the peak detector registers its flag mask. The beat index that goes with the mask gives the row (bits 8:3) and the column group (bits 2:0), so the ring is decoded from six row bits and three group bits: every lane is cleared in rows 0 and 63, lane 0 in the first group of a row and lane 7 in the last. ``ID`` is a constant of the read multiplexer, so the new version costs no flip-flop.

Revision B is made as a functional ECO on the routed database of the 90 MHz revision, which meets all three speed grades, and not as a new layout. The RTL and testbench at the head of the repository stay those of revision A, so that make rebuilds revision A's databases, and revision B's changes to the RTL, the reference model and the testbench are patches in ``eco/revb`` that make applies to a copy. The frozen netlist gets a gate-level patch of new cells in free sites, with every other cell, the clock tree with its wires, the scan chains, pins and power grid held. All its rounds together may add, resize, move or remove at most 1% of the start's standard cells. Revision B is signed off at 12.5, 12.0 and 11.1 ns for ``clk`` (25.0, 24.0 and 22.2 ns for ``cfg_clk``) on its one layout.

Revision C: tapeout base
~~~~~~~~~~~~~~~~~~~~~~~~

Revision C is the base that the block's base layers are released from. Its function is revision B's, and ``ID`` still reads 0x54445002 (Interface, section Registers), so nothing seen at the ports changes. It is made on revision B's routed database by the same ECO machinery, and it adds spare cells for later metal-only changes, makes bits 3:0 of ``ID`` metal-programmable and removes the cells that revision B's patch left without a load. Its RTL, reference model and testbench are revision B's patched copy. The spare cells are counted apart from the size after synthesis, because they hold no function. They are there so that a late fix can be made in the metal layers alone, without new masks for the base layers.

Spare cells stand in clusters, each with its own tie cell (``sky130_fd_sc_hd__conb_1``) that holds every input of the cluster. Every output is left unconnected. The mix follows the commonest late fixes: a missing inversion or a term added to or taken from a condition, which takes an inverter, a NAND2 or a NOR2, then the wider gates and a multiplexer for a changed selection, buffers for a load added far away, and flip-flops for a lost or added pipeline stage. Small cells are needed close to any gate, because a drive-1 gate meets the slow-corner slew limit over about 150 um of added route, while the other types are rarer and can reach further. There are two kinds of cluster.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Reach from every logic cell
   * - Small (``spare_sNN``)
     - ``inv_2``, ``nand2_1`` and ``nor2_1``, one to three of each by the number of logic cells nearest the cluster, and one ``conb_1``
     - 150 um
   * - Full (``spare_fNN``)
     - ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_4``, two ``sdfrtp_1`` and one ``conb_1``
     - 300 um

The spare flip-flops are of the design's own scan type with an asynchronous reset. They are held inactive by the tie cell (clock, data, scan data and scan enable at 0, reset at 1), join no clock tree and no scan chain, and a change that uses one connects its clock then. Reach is measured from the centre of each logic cell (every standard cell but fill, taps, decap, diodes, spares and ties) to the centre of the nearest spare of each type, in a straight line.

The clusters are placed for reach first. A greedy cover of the logic cells picks the cluster places, small clusters at 141 um and full ones at 287 um, which leaves room for the cells of a cluster to spread into free sites around its place. Only places with room for a whole cluster close by are taken, and two places whose own cells one place can reach are merged into it. The cells of a small cluster are then sized to the logic it serves: each logic cell is counted to its nearest small cluster, and a cluster gets one, two or three of each small type where it serves fewer than one and a half times, up to three times, or more than three times the mean count. Every cell goes into the nearest free sites with every cell of the start held, preferring within 10 um a site that no signal wire on li1, met1 or met2 passes within 0.6 um, so that few held wires are routed again to give the new cells' pins access. The fill is then placed again as in the timing ECO.

``clk`` and ``cfg_clk`` have little margin to the insertion-delay limit (``cfg_clk`` latest 3.477 ns against 3.5 ns in revision B). Spare cells, ties and the version cells therefore stand at least 2 um from every wire of the tree's non-default rule and 1 um from every other clock wire on li1, met1 and met2, measured in plan from the cell's outline. The new wires are routed with blockages over and under every clock wire on the adjacent layers, as well as the spacing of the non-default rule beside them, which keeps them off the clock wires above the cells too.

Bits 3:0 of ``ID`` each come from one output of a tie cell (``version_tie_0`` to ``version_tie_3``) beside the read multiplexer, so that a metal-only change sets a bit by moving its net from one output of the tie to the other. Each tie enters with the address-0 term of the frozen netlist (``u_regs._0807_``), never behind the multiplexer, because the read data arrives last in its cycle.

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Tie output in use
     - Where the tie enters
   * - 0
     - 0
     - ``HI``
     - an ``and2`` of the address term and the tie, into the ``B1`` input of revision B's ``a41oi``, which clears the bit at address 0 while the tie is high
   * - 1
     - 1
     - ``HI``
     - an ``and2`` of the address term and the tie, in front of revision B's inverter, whose complement enters the multiplexer's last ``nand4``
   * - 2, 3
     - 0
     - ``LO``
     - an ``a21boi`` between the ``nand2`` of counter 3 and the multiplexer's last ``nand4``, which clears that input at address 0 while the tie is high

Revision B's bit 0 gate bypasses the multiplexer's last ``nand4`` and its buffer ``rebuffer5312``, whose only load is the antenna-load buffer ``antload30``. Revision C removes all three. The round reports every cell outside the spares whose output drives no load.

All of revision C's changes together, spares, ties, version cells and removed cells, may change at most 2% of the start's standard cells. Revision C is signed off at the same three speed grades as revision B.

Revision D: pixel reset event
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision D is withdrawn. It was not signed off and was not shipped, and it is kept in the repository as the record of the metal-only attempt and of what it found for the base layers. Revision E replaces it (section Revision E).

Revision D tells the host that the pixel domain was reset. A reset of the pixel domain alone, which the sensor's sequencer may assert on a readout-mode switch, clears the status bits 5:0, the counters and the list information. ``STATUS`` bit 8 shows the reset only while it lasts, so counts that restart from 0 looked like a quiet sky. Revision D adds the sticky bit ``pixel_reset_seen`` in ``STATUS`` bit 6, its enable in ``IRQ_ENABLE`` bit 6, and ``ID`` 0x54445003 (Interface, sections Clocks and resets, Registers and Resets). Everything else behaves as in revision C.

The bit lives in the register domain, since a pixel-domain reset must not clear it. The reset synchroniser asserts on a ``clk`` edge, so a pixel-domain reset can last a single ``clk`` cycle, and a ``cfg_clk`` flip-flop that sampled ``STATUS`` bit 8 would miss it when that cycle ends between two ``cfg_clk`` edges. The set term therefore spans a whole ``cfg_clk`` period: a flip-flop on an ungated ``clk`` net holds the synchronised pixel reset for one more ``clk`` cycle, and the set term is active while either the synchronised reset or that copy is asserted. The copy is taken from the synchroniser's output, never from its first stage, which may be metastable. The bit's own flip-flop is on an ungated ``cfg_clk`` net and is cleared by the register-domain reset. A write of 1 clears it unless the set term is active on the same edge, and the enable is an ordinary ``IRQ_ENABLE`` bit on that register's gated clock.

Revision D is a metal-only change on revision C's routed database, and the first use of its spare cells. No cell is added, removed, resized or moved, fill, taps, decaps and diodes included, and the base layers are revision C's. The three new flip-flops are spare ``sdfrtp_1`` cells and the gates come from the spare clusters nearest the register file. Each used cell has its pins moved from its cluster's tie nets onto logic and clock nets, and each input that is not used stays tied. ``ID`` bit 0 moves to the other output of its version tie cell. The used flip-flops stay on no scan chain, since joining a chain by metal would change the chain lengths and the test protocol. The pattern generator takes them as unknown in every pattern.

The change uses 21 spare cells of the two full clusters nearest the register file's read multiplexer (``f00`` and ``f03``), of the small cluster beside it (``s28``) and of the small cluster nearest the interrupt register (``s72``).

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
     - Connection
   * - One-cycle copy of the synchronised pixel reset
     - ``spare_f03_flop_0``
     - D on the synchronised pixel reset (net ``_2453__tree_0_222``), clock on the ungated ``clk`` leaf ``clknet_leaf_30_clk_tap_east_10``, reset pin on its tie
   * - Set term, active low while neither copy is in reset
     - ``spare_f03_and_0``, ``spare_f03_buffer_0``
     - and of the synchronised reset and its copy, buffered for the 200 um to ``s28``
   * - Next state of ``pixel_reset_seen``
     - ``spare_s28_nand_0`` to ``spare_s28_nand_2``
     - ``~(write_status & wstrb[0] & wdata[6])``, the bit kept unless cleared, and the set term
   * - ``pixel_reset_seen``
     - ``spare_f00_flop_0``
     - ungated ``cfg_clk`` leaf ``clknet_leaf_3_cfg_clk_tap_registers``, reset pin on the synchronised register reset
   * - ``IRQ_ENABLE`` bit 6
     - ``spare_f00_flop_1``, ``spare_f00_mux_0``, ``spare_s72_inv_0``, ``spare_s72_inv_1``
     - the same ``cfg_clk`` leaf, and a multiplexer that loads ``wdata[6]`` when the clock gate of ``IRQ_ENABLE`` byte 0 is enabled and holds the bit otherwise; the gate's enable reaches the multiplexer through two inverters
   * - Read data bit 6
     - ``spare_f00_and_0``, ``spare_f00_aoi_0``, ``spare_s28_inv_0``, ``spare_f00_oai_0``
     - the two new read terms ORed into input ``C1`` of the ``a221oi`` whose output the multiplexer's last ``nand3`` takes at ``B``
   * - ``irq``
     - ``spare_s28_inv_1``, ``spare_s28_inv_2``, ``spare_s28_nor_0``, ``spare_f00_buffer_0``, ``spare_s72_nor_0``, ``spare_s72_nor_1``
     - the new term, buffered to ``s72``, ORed behind the ``a31oi`` that ends the interrupt's OR, in front of the ``irq`` register
   * - ``ID`` bit 0
     - ``version_tie_0``
     - its net moves from ``HI`` to ``LO``

The enable bit is not clocked by its byte's gated clock. That clock net is driven by the clock gate itself, and a branch of about 200 um from it to cluster ``f00`` put the six ``IRQ_ENABLE`` registers 0.17 ns later and over the clock slew limit. Both new ``cfg_clk`` registers sit on the earliest ungated ``cfg_clk`` leaf instead, whose registers arrive at 3.469 ns. The read term enters the multiplexer at an input that arrives 3.4 ns before the latest input of its ``nand3``, so the multiplexer's slowest path is unchanged, and no gate stands behind the multiplexer.

The change is confined to the masks from ``mcon`` to ``met3``, so that ``via3``, ``met4``, ``via4`` and ``met5``, which carry the power grid's straps, keep revision C's masks. The router's top layer is ``met3`` for this change. A net that gains or loses a pin keeps its wiring, and only the new branch is routed or the freed pin's branch is cut. A clock net that gains a sink keeps every wire and gets a branch to the new sink alone. Revision D is judged at the same three speed grades as revisions B and C. It misses the slew limit at two weak drivers of the register file and the clock insertion-delay limit by 7 ps, because no spare cell stands near enough to them, and it is not signed off (integration notes, section Revision D).

Revision E: pixel reset event, all-layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision E has the function of revision D. The sticky bit ``pixel_reset_seen`` stands in ``STATUS`` bit 6 and its enable in ``IRQ_ENABLE`` bit 6, and ``irq`` is taken over the status bits 6:0 (Interface, sections Clocks and resets, Registers and Resets). ``ID`` reads 0x54445004, because revision D's netlist, hand-off views and pattern set read 0x54445003 and a revision E part must not be taken for them. Everything else behaves as in revision C.

Revision D showed that revision C's spare cells stand too far from the register file's weak drivers and ungated ``cfg_clk`` leaves for this function, and it left its three new registers off the scan chains (section Revision D). Revision E is therefore an all-layer change on revision C's routed database, which remains the tapeout base. New cells are placed beside the logic they join, every new register is on a scan chain, and new spare clusters are added where revision D found none. The base layers change with the new cells.

The logic is that of revision D. A flip-flop on an ungated ``clk`` leaf holds the synchronised pixel reset for one more ``clk`` cycle, the bit is set while either of the two is asserted, and the bit's flip-flop is on an ungated ``cfg_clk`` net and is cleared by the register-domain reset. ``IRQ_ENABLE`` bit 6 is on the gated clock of its byte like bits 5:0. Revision D's RTL put it on the ungated ``cfg_clk`` with its byte's load enable, to match the spare flip-flop and multiplexer that its layout used. The all-layer form lets the RTL keep it with the other bits. The RTL, reference model and testbench of revision E are revision B's patched copy with the patches in ``eco/reve``.

The netlist of revision C gets eight new cells. The three flip-flops are of the design's own scan types.

.. list-table::
   :header-rows: 1

   * - Function
     - New cell
     - Connection and place
   * - One-cycle copy of the synchronised pixel reset
     - ``u_regs.pixel_reset_delayed_n$_DFF_P_`` (``sdfxtp_1``)
     - D on the synchronised pixel reset (net ``_2453__tree_0_217``), clock on the ungated ``clk`` leaf ``clknet_leaf_9_clk_tap_east_7``, beside the candidate queue's ``exposure_miss_limit`` registers on chain 3
   * - Set term
     - ``u_regs.eco_pixel_reset_event`` (``nand2_1``)
     - NAND of the synchronised reset and its copy, both active low, so the term is high while either is asserted
   * - Clear term
     - ``u_regs.eco_keep_reset_seen`` (``nand2_1``)
     - NAND of the ``STATUS`` write strobe (net ``u_regs._0594_``, from the ``and3_1`` ``u_regs._1295_``) and ``wdata[6]``, low on a write of 1 to bit 6
   * - Next state of ``pixel_reset_seen``
     - ``u_regs.eco_reset_seen_next`` (``a21o_1``)
     - the bit kept while the clear term is high, or the set term
   * - ``pixel_reset_seen``
     - ``u_regs.pixel_reset_seen$_DFF_PP0_`` (``sdfrtp_1``)
     - ungated ``cfg_clk`` net ``clknet_2_1_0_cfg_clk_tap_registers``, one level above the register file's leaves, reset on the synchronised register reset, beside that net's driver
   * - ``IRQ_ENABLE`` bit 6
     - ``u_regs.irq_enable[6]$_DFF_PP0_`` (``sdfrtp_1``)
     - D on ``wdata[6]``, clock on the gated clock of ``IRQ_ENABLE`` byte 0 (net ``u_regs._0017_``), reset on the synchronised register reset, beside bits 0 and 5
   * - Read data bit 6
     - ``u_regs.eco_read_data_6`` (``a221o_1``)
     - the ``STATUS`` and ``IRQ_ENABLE`` read terms of bit 6, ORed with the net that input ``C1`` of the ``a221oi_2`` ``u_regs._0916_`` took in revision C, into that input
   * - ``irq``
     - ``u_regs.eco_irq_next`` (``a21o_1``)
     - the bit and its enable, ORed with the output of the ``a31oi_1`` ``u_regs._1426_`` that ends the interrupt's OR (net ``u_regs._0725_``), into the ``D`` pin of the ``irq`` register

``ID`` bits 1 and 2 change by moving the nets of ``version_tie_1`` and ``version_tie_2`` to the other output of their tie cells, bit 1 from ``HI`` to ``LO`` and bit 2 from ``LO`` to ``HI``, so that bits 3:0 read 0x4. Each new cell is placed in the free sites nearest the cells it joins, with revision C's clearance from the clock tree. A new cell stands at least 1 um from clock wires on li1, met1 and met2, and 2 um from the wires of the tree's non-default rule.

Three spare clusters of revision C's kinds are added beside the drivers and clock leaves that revision D could not reach with a spare cell. Each cluster has a tie cell that holds its inputs.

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
     - beside the ``and3_1`` ``u_regs._1295_`` of the ``STATUS`` write strobe
   * - ``spare_f31`` (full)
     - the full cluster of revision C, two ``sdfrtp_1`` included
     - beside the register file's ungated ``cfg_clk`` leaves

Every new register is on a scan chain (Interface, section Scan). The register-domain flip-flops go on chain 7, which shifts on ``cfg_clk``, and the copy of the pixel reset on chain 3, which shifts on ``clk``. Each is stitched between a flip-flop beside it and the one that followed that flip-flop.

.. list-table::
   :header-rows: 1

   * - Chain
     - New flip-flop
     - Stitched after
   * - 7
     - ``u_regs.pixel_reset_seen$_DFF_PP0_``
     - ``u_regs.committed_set[82]$_DFF_P_``
   * - 7
     - ``u_regs.irq_enable[6]$_DFF_PP0_``
     - ``u_regs.irq_enable[0]$_DFF_PP0_``
   * - 3
     - ``u_regs.pixel_reset_delayed_n$_DFF_P_``
     - ``u_cand_queue.exposure_miss_limit[4][1]$_DFFE_PP_``

Chain 7 grows from 308 to 310 flip-flops and chain 3 from 1,679 to 1,680. Chain 6 already holds 1,680, so the longest chain, and with it the load length of the scan protocol, stays 1,680. The new links are checked for hold in shift mode at the fast corner. The pattern set of revision E takes no flip-flop as unknown for being off a chain.

The register file's ungated ``cfg_clk`` leaves arrive at 3.469 to 3.478 ns at the slow corner on revision C's parasitics, against the 3.5 ns limit. A clock net that gains a sink keeps all its wires and gets a branch to the new sink alone, and the function's registers take the clock before the spare flip-flops do.

.. list-table::
   :header-rows: 1

   * - Clock net
     - Clock
     - New sinks
   * - ``clknet_2_1_0_cfg_clk_tap_registers``
     - ``cfg_clk``, ungated, one level above the register file's leaves
     - ``u_regs.pixel_reset_seen$_DFF_PP0_``
   * - ``u_regs._0017_``
     - ``cfg_clk``, gated clock of ``IRQ_ENABLE`` byte 0
     - ``u_regs.irq_enable[6]$_DFF_PP0_``
   * - ``clknet_leaf_9_clk_tap_east_7``
     - ``clk``, ungated
     - ``u_regs.pixel_reset_delayed_n$_DFF_P_``

The spare flip-flops of ``spare_f31`` are clocked and stitched only if the clock still meets its limits with them in place, which are an insertion delay of at most 3.5 ns, a skew of at most 0.6 ns and a clock slew of at most 150 ps at the typical corner on each changed clock net. In that case they take their clock from ``clknet_leaf_2_cfg_clk_tap_registers`` and their data from the tie, so that a later metal-only change can use a register there without branching a clock net or leaving a flip-flop off the chains. The spare map gives such a flip-flop a third state, clocked and stitched but unused, which the reach counts as available and the pattern generator models as a cell of its chain. Otherwise the spare flip-flops stay on their tie like those of revision C, on no clock net and no chain, and the figure that ruled them out is recorded.

Clocked from ``clknet_leaf_2_cfg_clk_tap_registers``, the two spare flip-flops put the latest ``cfg_clk`` arrival at 3.525 ns at the slow corner on sign-off's parasitics, so they stay on their tie, and chain 7 holds 310 flip-flops. In the same attempt a branch of ``clknet_leaf_3_cfg_clk_tap_registers`` to ``pixel_reset_seen`` put that leaf's registers at 3.501 ns, so the bit's flip-flop moved to ``clknet_2_1_0_cfg_clk_tap_registers``, where it arrives at 3.264 ns, within the skew limit over both clocks (run record of revision E, section Attempts).

A signal net that gains or loses a pin is routed again, and so are the nets whose wires lie within 0.6 um of a new cell, for pin access. Near the new cells, the new wires are blocked over and under the clock wires on the adjacent layers, as in revision C. The clock nets of the ``cfg_clk`` tree keep their rule's spacing and that cover along their whole length, apart from round the cells of the changed nets, because nets routed again for pin access otherwise came back beside its trunks at half the rule's spacing. All other cells, the macros, pins and power grid are held, the clock nets keep their wires, and the scan chains are revision C's with the insertions above. All of revision E's changes together may add, resize, move or remove at most 1% of revision C's 54,616 standard cells. The change adds 33 cells, the eight of the function and 25 in the three spare clusters.

Revision E's RTL is proved against revision C's netlist twice, because the equivalence checker stops at its first witness. With the version ties as they stand, the two must differ at ``ID`` bits 1 and 2 alone, and with the two ties moved as revision E has them, at ``irq`` and read data bit 6 alone. In both proofs the three new registers of the RTL have no partner.

Revision E is judged at the same three speed grades as revisions B to D, 12.5, 12.0 and 11.1 ns for ``clk`` (25.0, 24.0 and 22.2 ns for ``cfg_clk``), on its one layout. Each attempt is first judged on sign-off's parasitics at 11.1 ns, the tightest grade.

Revision F: history read and track count repairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision F has the function of revision E with two repairs, and ``ID`` reads 0x54445005 (Interface, section Registers). Both repairs are in the RTL of revision E, and both are seen at the ports.

The first is the history read of section History store. With beats b and b' of one index two cycles apart (an exposure of one or two beats, ended by ``px_sof`` or by ``px_valid`` low, followed at once by the next), revision E read the word on port 1 at the edge at which port 0 wrote it, and its forwarding replaced only the byte being written. The three older bytes of the word then came from an undefined read, and the medians and residuals of row 0, columns 0 to 15, F of rows 0 and 1, columns 0 to 16, and so the candidates of rows 1 and 2, columns 1 to 17, of the next exposure could be wrong. In revision F each lane compares the read address of the pins with the write address of the same macro edge. On a match the read is not issued, a register marks it, and one cycle later the capture register takes the word that the sorter's first stage holds, the history word of the beat two earlier with its own forwarding, in place of the read data. The bytes written by the beats one and two earlier are then forwarded as in revision E. The rule holds in fill mode and outside it, and for any run of short exposures.

The second is the count of active tracks in ``TRACKS`` bits 6:0. The end step promotes pending slots in its first cycle and clears the slots whose new prediction left the window in its second, and the count was loaded from the active bits on every ``clk`` edge, so for one cycle it counted both. In revision F the count holds over the window check's cycle, so no read shows a state between the two cycles of the step. The record writer is held off in that cycle and the track end reports follow it, so nothing else that the ports show lies between the two cycles.

Revision F is an all-layer change on revision E's routed database, made as ECO round 1 on that layout. Each lane gets a 2-input multiplexer before each of its 32 read-word capture registers, with a buffer for a sorter register that stands more than 200 um from its capture register, two scan flip-flops (``read_collision`` and ``read_replace``) beside its read-enable register, on that register's clock, reset and scan-enable nets, a buffer for the multiplexers' select and two gates for the read enable and the collision mark. The index that the pins address is the one after ``in_index`` or, on a start, 0, so the comparator works on registers beside the index registers, and only the two multiplexers that pick its result for each half of the lanes follow the pins, on the inverted pin start that the read address already takes. The write enable two beats behind reaches the lanes through a buffer beside its register and one buffer for each half. The linker's count takes the existing decode of state ``CHECK``, which enables the slots' shadow gates, through a buffer, and a multiplexer with an AND gate on each count bit. Read data bit 0 gets a buffer beside its version gate, whose one net crosses to the flip-flop. ``version_tie_0`` drives its net from ``LO`` in place of ``HI``, so that bits 3:0 read 0x5. The change adds 348 cells and resizes, moves or removes none. All of revision F's changes together may add, resize, move or remove at most 1 % of revision E's 54,649 standard cells.

The 16 new flip-flops are stitched into the chain of their lane's read-enable register, ``read_collision`` after it and ``read_replace`` after ``read_collision`` (``eco/revf/chain_insertions.txt``). The chains then hold 1,683, 1,681, 1,681, 1,680, 1,679, 1,679, 1,688 and 310 flip-flops, so the load length of the scan protocol grows from 1,680 to 1,688. The clock, reset and scan-enable nets that gain a pin keep all their wires and get a branch to each new pin, and every other net that gains or loses a pin is routed again, with the rules of revision E for the nets round the clock wires. The RTL, reference model and testbench of revision F are revision E's patched copy with the patches in ``eco/revf``.

Revision F is judged at the three speed grades of revisions B to E on its one layout, first on sign-off's parasitics at 11.1 ns, the tightest grade. Its RTL is proved against revision E's routed netlist with the read-word and read-enable registers of every lane, the seven count bits and read data bit 0 cut on both sides, and the proof must pass with every other compare point decided.

Compact derivative
------------------

The compact derivative is a second hard block, level ``tdps``, with revision E's function in a smaller outline. The readout ASIC carries four blocks of ``tdp``, each 7.155 mm2 at 45% utilization, and the next ASIC needs that area back. The derivative is implemented from RTL at 65% utilization, and every other requirement of ``tdp`` holds for it unchanged: the speed grades of 12.5, 12.0 and 11.1 ns, the slow corner with its uncertainties and derates, the port budgets, the clock limits, the pin edges, the routing and supply layers, the IR-drop limit and the two modes with full scan and clock gating. Revisions A to E keep their own layouts.

Function and netlist
~~~~~~~~~~~~~~~~~~~~

The RTL is revision E's, made by make from the head RTL with the patches of revisions B and E, with no change of its own. ``ID`` reads 0x54445004 as in revision E, and its bits 3:0 come from version tie cells as in revision C (section Revision C: tapeout base). Firmware therefore needs nothing new. A derivative part is told apart from a revision E part by its LEF, GDS, hand-off views and pattern set, in the same way as revision C is told apart from revision B. The testbench is revision E's.

The netlist is a full synthesis of that RTL with the flow's settings, in a build folder of the derivative's own: 43,767 cells, 12,065 of them flip-flops, against the 43,578 planned in section Size and the ceiling of 76,000. Spare cells, version ties and the scan swap come in during layout. The synthesis gives the pixel reset's test bypass (``test_mode ? rst_n : stage1``) as an ``a222oi`` with the consensus term of ``rst_n`` and the synchronised reset, which keeps ``rst_n`` on every pixel-domain reset in functional mode. The place stage puts an inverting mux of the same function without that term in its place, as the released netlist has a mux there, and the proofs of the placed and routed netlists cover the change.

Outline
~~~~~~~

The floorplan script of section Outline sizes the core with a target of 65% in place of 45%. For revision E's netlist the figures are as follows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 9 x 683.1 um x 416.54 um
     - 2.561 mm2
   * - Cell area, flip-flops at their scan twins
     - from the netlist, as in run 04
     - about 0.592 mm2
   * - Core area at 65%
     - (2.561 + 0.592) mm2 / 0.65
     - 4.851 mm2
   * - Rows
     - sqrt(4.851 mm2 / 1.5) / 2.72 um = 661.1
     - 661, 1,797.92 um
   * - Sites
     - 1.5 x 1,797.92 um / 0.46 um = 5,862.8
     - 5,863, 2,696.98 um
   * - Die
     - 2,696.98 + 32.2 um by 1,797.92 + 21.76 um
     - 2,729.18 um x 1,819.68 um (4.966 mm2)

The die lies inside the specification's window of 4.87 to 5.07 mm2. Taps, repair buffers, macro pin drivers and spare cells raise the utilization in placement by about one point, and the placement check holds the measured figure within 1.5 points of 65%.

Macro arrangement
~~~~~~~~~~~~~~~~~

The released arrangement does not fit. Two rows of four macros are 4 x 683.1 um = 2,732 um wide without their gaps, more than the core's 2,697 um, and four rows of two leave 132 um of height for every channel. The nine macros therefore stand upright or mirrored in three rows of three, packed against the west edge, with a 50 um gap at the west edge and 60 um gaps between the columns. The columns take 2,169 um of the core's width and leave an east region about 468 um wide inside the halos. Turned macros (R90) would give two rows of four, but they lay the macro's met4 supply bars parallel to the met5 straps and stand its met4 pin stubs across the met4 direction, so they need a supply connection and a pin-access trial of their own. They are kept for a later trial.

The macro's pins lie as described in section History cluster. Read data and read clock (``dout1``, ``clk1``) are on the top edge, the read address is split over the top edge (``addr1[1:0]``), the right edge (``addr1[6:2]``, ``csb1``) and the bottom edge (``addr1[8:7]``), and the write port is on the bottom edge (``din0``, ``wmask0``) and the left edge near the bottom (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``). An upright row (R0) reads from its top edge and a mirrored row (MX) from its bottom edge, so rows pair up round shared channels as in the released cluster. Most read-address pins and their ``buf_8`` drivers therefore stand in the column gaps and the write channels, as in ``tdp``. Two channel plans are judged at placement and global route, with a trial clock tree, before one is chosen.

.. list-table::
   :header-rows: 1

   * - From south to north
     - Plan A, read channels in the middle and at the north edge
     - Plan B, read channels at the south edge and between rows 2 and 3
   * - First channel
     - write channel, 80 um, for row 1's write port
     - read channel, 130 um, for row 1's read port
   * - Row 1
     - R0, lanes 0, 1, 2
     - MX, lanes 0, 1, 2
   * - Second channel
     - read channel, 200 um, rows 1 and 2
     - write channel, 100 um, rows 1 and 2
   * - Row 2
     - MX, lanes 3 and 4 and the link store
     - R0, lanes 3 and 4 and the link store
   * - Third channel
     - write channel, 100 um, rows 2 and 3
     - read channel, 200 um, rows 2 and 3
   * - Row 3
     - R0, lanes 5, 6, 7
     - MX, lanes 5, 6, 7
   * - Last channel, at the north edge
     - read channel, the rest (about 168 um), row 3
     - write channel, the rest (about 118 um), row 3

Lanes run from west to east in each row, and the link store takes the east column of row 2, at mid-height beside the east region, where the linker and the ``trk_`` pins are. The link store is turned so that the edge with its write clock, controls and address faces the linker in the east region: MY in plan B and R180 in plan A, which keep its read data on the side of its row's read channel and bring its write pins within about 100 um of the east region. A read channel of 200 um holds the lanes of two rows and the wires of their read data, and a write channel of 100 um the write buses of two rows, whose pins lie on the facing edges. As in the released cluster, each row's top edge lies 0.8 um above a line of the 6.9 um global-routing grid, so the heights above are nominal and move by up to 3.5 um.

Plan B puts one read channel along the south edge, next to the clock pins' edge, and the other in the middle of the core, so the farthest lane flip-flops lie about 3.8 mm of route from the clock pins, against about 4.4 mm in plan A, where one read channel lies at the north edge. In both plans the farthest clock pins are the write clocks (``clk0``) of row 3's west macro, about 4.3 mm from the clock pins. Plan B also keeps the write buses off the south edge, where the clock, reset and scan pins sit. The choice is made on the figures of the trial.

Plan A is the derivative's arrangement. In the trials of the reviewed plan it left 79 failing ends at global route against plan B's 2,191, 60 congested gcell edges against 738, and a trial tree within its limits where plan B's missed the skew limit (run record Compact derivative: macro arrangements). Its rows lie as follows, heights from the die's south edge, with the columns starting 66.10, 809.20 and 1,552.30 um from its west edge.

.. list-table::
   :header-rows: 1

   * - From north to south
     - Orientation
     - Columns from west to east
     - Lower edge
   * - North read channel
     -
     -
     - 1,636.10 um, 172.70 um high
   * - Row 3
     - R0
     - lanes 5, 6, 7
     - 1,219.56 um
   * - Write channel of rows 2 and 3
     -
     -
     - 1,118.60 um, 100.96 um high
   * - Row 2
     - MX, the link store R180
     - lanes 3, 4, link store
     - 702.06 um
   * - Read channel 1
     -
     -
     - 504.50 um, 197.56 um high
   * - Row 1
     - R0
     - lanes 0, 1, 2
     - 87.96 um
   * - South write channel
     -
     -
     - 10.88 um (core edge), 77.08 um high

Regions and pins
~~~~~~~~~~~~~~~~

Each read channel holds the compander, read-data capture flip-flops, sorter and transport register of its lanes, with every capture flip-flop beside its ``dout1`` pin. The east region holds the matched filter and the peak detector at the height of the read channels, the candidate queue and the linker beside the link store, the report formatter at the east edge and the register block at the north edge under the AXI4-Lite pins. The placer places the units in these regions from the data flow, without fences, and the region of every unit is read from the placed database and shown in the floorplan picture.

Every pin keeps the edge and the order of ``tdp`` (Integration notes, section Pins). The pixel pins, lanes 0 to 3, ``px_valid`` and ``px_sof`` and lanes 4 to 7 from south to north, are split at the lane boundary between the two read channels, and each group spreads over the height of its channel, alternating between met3 and met1. The ``trk_`` pins are on the east edge within 100 um of the link store's mid-height, the AXI4-Lite pins and ``irq`` on the north edge over the east half, and ``clk`` and ``cfg_clk`` on the south edge in the last 30 um before the southeast corner, with the resets and scan pins within 400 um of it.

Macros lie on the manufacturing grid with 10 um halos and leave no standard-cell row under 14 um. Every address and mask pin gets its ``buf_8`` driver as in ``tdp``.

Power grid
~~~~~~~~~~

The grid keeps the structure of section Power, with every met5 strap a supply pin at both the west and east edges. It is derived from the workload's measured power of revision E at 11.1 ns, 199.2 mW at the typical corner (revision E's sign-off run at 11.1 ns), which is 111 mA at 1.80 V, and sized for 130 mA. Of the measured power the macros take 72 mW, so the logic's share at the sizing current is 83 mA. It is drawn only in the channels and the east region, 2.29 mm2 of core beside the macros, at a mean of 36 mA/mm2.

A met5 strap carries the current of the band of rows that it feeds, so a band over a channel carries more than a band over the macros. The straps are therefore 4.8 um wide at half the released pitch, 54.4 um for each net, and each band is 54.4 um high.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - met5 straps of each net
     - 1,797.92 um / 54.4 um
     - 33
   * - Strap resistance R
     - 0.0285 ohm/sq x 2,729.2 um / 4.8 um
     - 16.2 ohm
   * - Band over a channel, logic at the mean density
     - 36 mA/mm2 x 54.4 um x 2,697 um = 5.3 mA, I R / 8
     - 10.7 mV
   * - Band in a read channel that holds five lanes, if the lanes draw half the logic current
     - 83 mA / 2 x 5/8 x 54.4 um / 200 um = 7.1 mA, plus 0.4 mA in the east region, I R / 8
     - 15.1 mV
   * - Band over a macro row
     - three macros at 4.44 mA over 7.7 bands each, plus the east region's 0.9 mA, I R / 8
     - 5.4 mV
   * - Released straps (3.2 um at 108.8 um) over a channel, for comparison
     - 10.6 mA x 24.3 ohm / 8
     - 32 mV

The uniform figure is held to half of the 40 mV met5 share, 20 mV, as in section met5 straps, and the worst band stays within it at the sizing current. The logic is denser than in ``tdp``. With its densest part taken at three times the mean, 109 mA/mm2, a met4 segment between met5 straps of its net (54.4 um) feeds 54.28 um of rows and carries 0.32 mA, which drops 0.06 mV over 1.6 ohm, and a met1 rail segment between met4 straps feeds two half rows and drops about 0.05 mV. Every channel is at least 77 um high, so at least one met5 strap of each net crosses it, and the met4 straps inside the channel join met5 there. The rails of a write channel are then fed every 54.28 um, as in the rest of the core, and not only from the column gaps 743 um apart. The met4 straps keep their width of 1.6 um and pitch of 54.28 um. Sign-off analyses the drop with the workload's activity, and its figure replaces these estimates.

Clock trunks
~~~~~~~~~~~~

The trunks follow section Clock tree: inverters from the southeast pins to a tap over each column of each read channel, to the east region's taps, to the clock gates and to ``cfg_clk``'s gates and registers, with trees built only below the taps and delay cells balancing the branches. The derivative's trunk script finds the read channels and columns from the placed macros. Insertion delay and skew are measured over both clocks on sign-off's parasitics at ss_100C_1v60 with derates. The limits are 3.5 ns and 0.6 ns, and the latest arrival must stay at least 150 ps inside 3.5 ns, so that a later metal change that branches a clock net has room (revision C left 22 ps and revision E 3 ps). The flow's own extraction reads wide trunk wires about 1.5 times lower in resistance than sign-off's, so it is used to judge trials only. Every clock net meets 150 ps of clock slew at the typical corner.

.. list-table::
   :header-rows: 1

   * - Part, slow corner
     - Plan A
     - Plan B
   * - Route from the clock pins to the farthest lane flip-flops
     - 4.4 mm
     - 3.8 mm
   * - Trunk of ``clkinv_16``, 0.3 to 0.42 ns/mm
     - 1.32 to 1.85 ns
     - 1.14 to 1.60 ns
   * - Below the tap (two tree levels, a clock gate where there is one, the leaf buffer)
     - about 1.5 ns
     - about 1.5 ns
   * - With the 5% late derate
     - 2.97 to 3.52 ns
     - 2.77 to 3.26 ns
   * - Allowed, 3.5 ns less 150 ps
     - 3.35 ns
     - 3.35 ns

Plan A can miss the headroom at the slow end of the range, and plan B keeps about 0.1 ns in hand there. A trial is accepted only if its routed clock on sign-off's parasitics stays within 3.35 ns. The macros' write clocks (``clk0``) hang on the tap of the nearest read channel's column, and the trial report lists them. The column taps are numbered over all channels under the released names (``clk_tap_column_N``), by which the routed balance finds them. On the parasitics of the 11.1 ns ``--record`` run the routed tree of arrangement A arrives at 2.761 to 3.302 ns over both clocks at ss_100C_1v60 with 0.540 ns of skew, 198 ps inside 3.5 ns (run record Compact derivative: closure of arrangement A).

Spares, version ties and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spare cells are placed with the logic, before the clock tree, in the clusters of section Revision C: tapeout base. Small clusters reach every logic cell within 150 um and full clusters within 300 um, full clusters also stand beside the register file, and all spares together are at most 2% of the standard cells. Each full cluster's two flip-flops are clocked from the tree from its first build, by the clock of the domain that they stand in, with data and reset held by the cluster's tie, and they are on the scan chains with their scan enable on ``scan_en``. A later metal change that needs a register then joins no clock net and keeps full scan. The spare map shows them in the third state of revision E, clocked and stitched but unused. ``ID`` bits 3:0 come from four tie cells beside the read multiplexer, as in revision C, each with a proof that moving its net flips that bit alone.

Every flip-flop, spare flip-flops included, is a scan flip-flop on a chain of its own domain. The seven pixel-domain chains hold revision E's 11,755 pixel flip-flops and the pixel-domain spare flip-flops, balanced within two of each other, and chain 7 holds the register domain with its spares. In arrangement A the place stage puts 684 spare cells in 74 small, 27 full and 2 register-file clusters, 1.22 % of the routed layout's 56,057 standard cells, with 54 spare flip-flops on ``clk`` and 4 on ``cfg_clk``. The pixel chains then hold 1,687 flip-flops each and chain 7 holds 314. The Integration notes, section Compact derivative, give the chain test and the test time at 25 MHz.
