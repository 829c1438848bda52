Run table
=========

Each row is a deciding run of the layout flow; its record is in this folder. Slack is at the stage named, slow corner for setup and fast for hold, in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Overflow
     - DRC
     - Utilization
     - Clock insertion / skew
     - Outcome
   * - r01
     - 32 slots, 46,556 cells
     - placement, trial tree
     - +0.480 / 0
     - not run
     - 0
     - not run
     - 45 %
     - 3.692 to 4.136 / 0.444
     - R7 missed: floorplan redesigned
   * - r02
     - 32 slots
     - placement, trial tree
     - +0.322 / 0
     - not run
     - 0
     - not run
     - 45 %
     - 2.959 to 3.276 / 0.318
     - R7 met on the south-edge floorplan
   * - r03a
     - 16 slots with shadow, 43,578 cells
     - routed, sign-off
     - +0.918 / 0
     - -0.0006 (one endpoint)
     - 0
     - clean
     - 46.16 %
     - 3.448 to 3.869 / 0.421 (routed)
     - SIGNOFF FAIL on hold by 0.6 ps; one sparse tap late
   * - r03
     - 16 slots with shadow, 43,578 cells
     - routed, sign-off
     - +1.276 / 0
     - +0.069
     - 0
     - clean
     - 46.07 %
     - 3.199 to 3.583 / 0.384 (routed)
     - SIGNOFF PASS; insertion delay 0.083 over the plan's 3.5 ns
   * - r04
     - 16 slots with shadow, 43,578 cells
     - routed, sign-off
     - +1.148 / 0
     - +0.066
     - 0
     - clean
     - 46.28 %
     - 2.889 to 3.303 / 0.414 (routed)
     - SIGNOFF PASS; pin inverter and balance without overshoot; the database the ECO starts from
   * - ECO 1
     - run 04, no cell changed
     - routed, sign-off at 12.0 ns
     - +0.816 / 0
     - +0.066
     - 0
     - clean
     - 46.28 %
     - 2.889 to 3.303 / 0.414 (routed)
     - SIGNOFF PASS in the release run of release 1.0.1 (no ``[frozen]`` table while no cell changes); proved equivalent
   * - r05
     - run 04 and ECO 1, rebuilt from a clean checkout
     - routed, sign-off of both revisions
     - +1.148 / 0
     - +0.066
     - 0
     - clean
     - 46.28 %
     - 2.889 to 3.303 / 0.414 (routed)
     - same DEF and GDS; SIGNOFF PASS with every figure within 2 % of the record
   * - ECO90 1
     - run 04, 1 cell resized and moved, 147 nets rerouted
     - routed, sign-off at 11.1 ns
     - +0.149 / 0
     - +0.073
     - 0
     - clean
     - 46.28 %
     - 2.952 to 3.465 / 0.513 (sign-off's parasitics)
     - SIGNOFF PASS with ``frozen`` against run 04 and the budget goal; every clock wire kept; proved equivalent
   * - r06
     - release 1.1, rebuilt from a clean checkout
     - routed, sign-off of all three revisions
     - +1.148 / 0 (80 MHz), +0.149 / 0 (90 MHz)
     - +0.066, +0.073
     - 0
     - clean
     - 46.28 %
     - as r04 and ECO90 1
     - same DEF and GDS for all three; SIGNOFF PASS three times with every figure within 2 % of the record
   * - ECOB 1
     - revision B on the 90 MHz layout, patch attempt 8: 23 cells changed (22 added, 1 removed), 420 nets routed
     - routed, sign-off of all three speed grades (``--record`` and ``--release``)
     - +1.137 / 0 (12.5 ns), +0.142 / 0 (11.1 ns)
     - +0.072
     - 0
     - clean
     - 46.3 %
     - ``cfg_clk`` latest 3.477 ns at ss (12 ps over ECO90 1), no clock cell or wire changed
     - SIGNOFF PASS at 12.5, 12.0 and 11.1 ns, ``frozen`` and the 1 % budget goal included (``runs/revb_rounds.rst``)
   * - ECOC 1a
     - revision C on revision B's layout, attempt 1: 783 spares, 8 version cells, 3 cells removed
     - routed after four route variants (cover over and under clock wires along the access nets: 9,759, 6,216 and 1,501 router violations; near the new cells only: 0)
     - -0.046 / -0.072 flow; +0.145 / 0 sign-off's parasitics (11.1 ns)
     - +0.075
     - 0
     - clean
     - 47.4 % (sign-off's figure)
     - ``clk`` 2.950 to 3.339, ``cfg_clk`` 3.250 to 3.480 (sign-off's parasitics)
     - not kept: the spare flip-flops' ``CLK`` pins were left open, which the spare reach check failed on (62 findings)
   * - ECOC 1
     - attempt 2: the same with ``CLK`` tied; 794 cells changed, 1,059 nets routed
     - routed, sign-off of all three speed grades
     - +1.137 / 0 (12.5 ns), +0.145 / 0 (11.1 ns)
     - +0.075
     - 0
     - clean
     - 47.4 % (sign-off's figure)
     - ``clk`` 2.950 to 3.340 (14 ps over ECOB 1), ``cfg_clk`` 3.248 to 3.478 (1 ps over), skew 0.528
     - SIGNOFF PASS at 12.5, 12.0 and 11.1 ns (``--record`` and ``--release``), ``frozen`` and the 2 % budget goal included (``runs/revc_rounds.rst``)
   * - ECOD 1
     - revision D on revision C's layout, attempt 1: 3 spare flip-flops, the enable on its byte's gated clock, the read term at the ``nand3``'s input ``A``
     - routed; judged on sign-off's parasitics
     - -1.076 at ``read_data[6]`` (11.1 ns)
     - +0.076
     - 0
     - 0 on the new wires
     - 47.4 % (every cell held)
     - ``cfg_clk`` latest 3.539, the gated clock's pins at 207 ps of slew at tt
     - not kept (``runs/revd_change.rst``)
   * - ECOD 2
     - attempt 2: both new ``cfg_clk`` registers on the earliest ungated leaf, the read term at ``C1`` of the ``a221oi`` that the ``nand3`` takes at ``B``
     - routed, full sign-off at 11.1 ns
     - +0.145 / 0 (11.1 ns)
     - +0.076
     - 0
     - 0 on the new wires; sign-off: met3 minimum area at one via pad
     - 47.4 %
     - ``cfg_clk`` latest 3.506 to 3.507
     - not kept: antenna 414 against 400 on ``net3274``, slew 1.95 and 1.44 ns at two weak drivers
   * - ECOD 3
     - attempt 3: both new ``cfg_clk`` registers one level up the tree
     - routed, judged
     - +0.145 / 0 (11.1 ns)
     - +0.077
     - 0
     - 0 on the new wires
     - 47.4 %
     - slew 214 ps at tt on the new clock pins
     - not kept
   * - ECOD 4
     - attempt 4: branches on wiring joined to the driver, two inverters for the enable, irq's OR in cluster ``s72``; 21 spares and the version tie, 64 pins moved
     - routed, sign-off of all three speed grades
     - +1.136 / 0 (12.5 ns), +0.145 / 0 (11.1 ns)
     - +0.076
     - 0
     - 0 on the new wires; sign-off's drc, lvs, routing and antenna pass
     - 47.4 %
     - ``clk`` 2.950 to 3.340, ``cfg_clk`` 3.249 to 3.507 (29 ps over ECOC 1), skew 0.557
     - kept, not signed off: electrical fails at 10 pins (1.20 and 1.011 ns of slew), ``cfg_clk`` 7 ps over its limit (``runs/revd_change.rst``)
   * - ECOD 5
     - attempt 5: attempt 4 with a wider spacing on the new wires of the three nets that miss (5a the tree's rule, 5b twice the minimum); ``runs/revd_attempt5.patch``
     - routed, judged on the flow's extraction
     - not timed
     - not timed
     - not read
     - 0 on the new wires
     - 47.4 %
     - new ``cfg_clk`` registers 3.348 (5a) and 3.358 (5b) on the flow's extraction, against 3.345 for ECOD 4
     - not kept: ``a31oi_1`` slew 1.456 (5a) and 1.106 ns (5b) on the flow's extraction, against 1.237 for ECOD 4
   * - r07
     - release 1.4's revision D, rebuilt from a clean checkout of e98a7e2 with an empty build folder
     - routed, ``make signoff-revision``: run 04, the 90 MHz, revision B, C and D chains, revision D's checks and three sign-off runs
     - +1.136 / 0 (12.5 ns), +0.145 / 0 (11.1 ns)
     - +0.076
     - 0
     - clean
     - 47.4 %
     - as ECOD 4
     - same DEF and GDS for all five layouts, every own check passed, figures equal to the record; electrical fails as in ECOD 4, and ``record`` as an error since e98a7e2 held no record rows; 100 minutes, one sign-off run stopped for memory and run again (``runs/revd_change.rst``, section Run 07)
   * - r08
     - release 1.4.2's scripts: the corrected GDS stream, the shared ECO session, DEF readers and path-class rule
     - every ECO round run again in the development build (83.3 MHz, 90 MHz, revisions B, C and D, 4 threads), each GDS streamed again
     - not judged
     - not judged
     - 0
     - not judged
     - 47.4 % (revision D)
     - not judged
     - DEF, netlist and GDS of every round byte for byte as recorded (DEF ``3c58e101...``, ``b6f6c16b...``, ``55ec6996...``, ``f915b7d5...``, ``d26947d6...``); the rounds took 9.5 minutes
   * - ECOE 1
     - revision E, all-layer round on ECOC 1: 33 cells added; ``pixel_reset_seen`` on ``cfg_clk`` leaf 3, the new spare flip-flops clocked from leaf 2 and stitched into chain 7
     - routed, judged on sign-off's parasitics at 11.1 ns
     - +0.144 / 0 (11.1 ns)
     - +0.075
     - 0
     - 0 on the routed nets
     - not measured, 33 cells on ECOC 1
     - ``clk`` 2.950 to 3.340, ``cfg_clk`` 3.253 to 3.525, skew 0.575
     - not kept: ``cfg_clk`` 25 ps over its limit at ``spare_f31_flop_0``, which rules the clocked spare flip-flops out (``runs/reve_change.rst``)
   * - ECOE 2
     - spare flip-flops on their tie, ``pixel_reset_seen`` one level up on ``clknet_2_1_0_cfg_clk_tap_registers`` with a 6 um branch
     - routed, judged on sign-off's parasitics at 11.1 ns
     - +0.144 / 0 (11.1 ns)
     - +0.075
     - 0
     - 0 on the routed nets
     - not measured, 33 cells on ECOC 1
     - ``cfg_clk`` 3.254 to 3.517, skew 0.566
     - not kept: nets freed for pin access came back beside the ``cfg_clk`` trunks at half the rule's spacing, 43 ps on the register file's leaves
   * - ECOE 2b
     - the clock rule's spacing kept round the cells of the nets freed for access too
     - routing stopped
     - not timed
     - not timed
     - 0
     - 3,066 on the routed nets
     - not measured, 33 cells on ECOC 1
     - not judged
     - dropped: the rule's blockages wall in pins of the freed nets
   * - ECOE 3
     - ECOE 2 with the ``cfg_clk`` tree guarded: its 24 nets keep the rule's spacing and the cover along their whole length, apart from round the cells of the change's nets
     - routed, sign-off of all three speed grades
     - +1.064 / 0 (12.5 ns), +0.145 / 0 (11.1 ns)
     - +0.075
     - 0
     - 0 on the routed nets; sign-off's drc, lvs, routing and antenna pass
     - not measured, 33 cells on ECOC 1
     - ``clk`` 2.950 to 3.340, ``cfg_clk`` 3.254 to 3.497, skew 0.547
     - kept, signed off (``runs/reve_change.rst``, ``runs/reve_signoff.txt``)
   * - rebuild 1.5
     - release 1.5's scripts
     - the 83.3 MHz, 90 MHz and revision B, C, D and E rounds run again in folders of their own in the development build, each GDS streamed again
     - not judged
     - not judged
     - 0
     - not judged
     - not measured
     - not judged
     - DEF and GDS of every round byte for byte as recorded
   * - r09
     - release 1.5's revision E, rebuilt from a clean checkout of 7c94ad2 with an empty build folder
     - routed, ``make signoff-revision ECO_SIGNOFF_OPTIONS=--release``: run 04, the 90 MHz, revision B, C and E chains, revision E's views, own checks and three ``--release`` runs
     - +1.064 / 0 (12.5 ns), +0.145 / 0 (11.1 ns)
     - +0.075
     - 0
     - clean
     - not measured, 33 cells on ECOC 1
     - as ECOE 3
     - same DEF and GDS for all five layouts; SIGNOFF PASS in all three ``--release`` runs, figures equal to the record; own checks pass but the proof against revision C (listed) and ``reve-clock-sinks``, whose input no earlier target made (mended in ``flow/reve.mk``, run by hand in the checkout: equal to the recorded report); 325 minutes (``runs/reve_change.rst``, section Run 09)
   * - s01
     - compact derivative, arrangement A, revision E's RTL, 43,767 cells
     - trial 1: global route at 11.1 ns, trial tree (``runs/tdps_arrangements.rst``)
     - -1.005 / -278.391 (flow)
     - +0.200 (flow)
     - 0, 619 edges over the adjusted capacity
     - not run
     - 66.07 % placed
     - 2.601 to 3.194 / 0.592 (trial tree)
     - trial of the plan as first written
   * - s02
     - compact derivative, arrangement B
     - trial 1, as s01
     - -1.460 / -3.540 (flow)
     - +0.200 (flow)
     - 0, 686 edges
     - not run
     - 66.07 % placed
     - 2.636 to 3.169 / 0.534 (trial tree)
     - trial of the plan as first written
   * - s03
     - compact derivative, arrangement A, spares and version ties
     - trial 2 of the reviewed plan, as s01
     - -1.103 / -8.642 (flow)
     - +0.200 (flow)
     - 0, 60 edges
     - not run
     - 66.18 % placed
     - 2.591 to 3.060 / 0.469 (trial tree)
     - arrangement A chosen
   * - s04
     - compact derivative, arrangement B, spares and version ties
     - trial 2, as s03
     - -1.452 / -786.690 (flow)
     - +0.188 (flow)
     - 0, 738 edges
     - not run
     - 66.17 % placed
     - 2.487 to 3.117 / 0.630 (trial tree, fails skew)
     - not kept
   * - s05
     - compact derivative, arrangement A
     - routed, judged at 11.1 ns on sign-off's parasitics (``runs/tdps_closure.rst``)
     - -0.342, 1 end (judged)
     - +0.062 (judged)
     - 0
     - 0 router violations
     - 67.07 % routed
     - 2.487 to 3.269 / 0.782 (judged, fails skew)
     - column taps not balanced after routing: renamed
   * - s06
     - compact derivative, arrangement A, taps balanced by name
     - routed, judged; ECO attempts 1 to 5
     - -0.344, 1 end (judged); after round 1 -0.024, 1 end, and 9 slew pins
     - +0.064 (judged)
     - 0
     - 0 router violations
     - 67.07 % routed
     - 2.875 to 3.270 / 0.395 (judged)
     - crossings fail on rst_n through the synthesized reset bypass
   * - s07
     - compact derivative, arrangement A, reset bypass as a mux
     - routed, ECO round 1 (no cell changed), judged with LVS
     - +0.183 / 0 (judged)
     - +0.070 (judged)
     - 0
     - 0 router violations, LVS clean
     - 66.11 % placed, 66.98 % routed
     - see ``runs/tdps_closure.rst``
     - the derivative's layout; ``--record`` runs below
   * - ECOF 1
     - revision F, all-layer round on ECOE 1: 335 cells added; collision index and write enable from one cell each to all lanes, state ``CHECK`` decoded anew beside the count, ``read_replace`` beside the read enable
     - routed, judged on sign-off's parasitics at 11.1 ns
     - -0.034 / -0.034, 1 end (read data bit 0, from the pixel reset)
     - +0.077
     - 0
     - 0 on the routed nets, no antenna fault
     - 47.8 % placed
     - 2.962 to 3.501 / 0.539 (``cfg_clk`` over 3.5 ns)
     - 13 changed nets over 1.0 ns of slew, worst 4.41 ns on the new decode; the state registers' new wires pass over ``cfg_clk``'s register tap (+4.6 fF)
   * - ECOF 2 to 5
     - revision F with the fixes of ECOF 1: the existing decode of ``CHECK``, a buffer on read data bit 0, the collision index and write enable by halves of the lanes
     - edit and route of the changed nets
     - not judged
     - not judged
     - 0
     - 2 to 10 on the routed nets, 228 to 262 nets with antenna faults
     - not judged
     - not judged
     - the pin start's net kept as a branch net left no room round the halves' multiplexers, so shorts stayed and the antenna bridging did not run
   * - ECOF 6
     - revision F, the pin start's net routed again: 348 cells added
     - routed, judged on sign-off's parasitics at 11.1 ns
     - +0.106 / 0 (11.1 ns)
     - +0.077
     - 0
     - 0 on the routed nets, no antenna fault
     - 47.8 % placed
     - 2.961 to 3.498 / 0.536 (judged)
     - revision F's layout; SIGNOFF PASS in the ``--record`` runs at 12.5, 12.0 and 11.1 ns (31 checks each, setup +1.075, +1.007 and +0.107 ns)
