Revision D: the pixel reset event by metal alone
================================================

Revision D adds ``STATUS`` bit 6 (``pixel_reset_seen``), its enable in ``IRQ_ENABLE`` bit 6 and ``ID`` 0x54445003 (Interface, sections Clocks and resets, Registers and Resets; Specification, section Revision D). It is a metal-only change on revision C's routed database (DEF SHA-256 ``f915b7d555625ab3...``, checked before the change starts), made with revision C's spare and tie cells alone. The chain lives in ``eco/revd`` (RTL, model and testbench patches, connection list, changed points) and ``build/ecod``, and its targets are the ``revd-*`` targets of ``flow/revd.mk``.

The change
----------

``flow/eco_metal.tcl`` moves the pins of ``eco/revd/connections.txt`` from their tie nets or from no net onto logic and clock nets, lifts dont_touch from the used spares, the version tie and the two clock nets that gain sinks, and writes the list of allowed changes (every moved pin, every changed net, and a ``sink`` entry for each added clock sink) before anything is routed. ``flow/eco_cut.py`` then cuts the wiring that served a freed pin alone, from the pin back to a junction or a kept pin, and leaves wires and vias on met4 and met5 in place. A spare cluster's tie net that loses pins is routed again whole, since its wires run over the cluster's pins. ``flow/eco_metal_route.tcl`` reads the cut DEF, holds every other wire as special wiring, routes the new nets whole and gives each existing net that gains a pin a branch from the new pin to a pin of its own on the nearest of its held wires that reach its driver below met4, on met1 to met3, and ``flow/eco_splice.py`` appends the branches to the nets' wiring. No cell is added, removed, resized or moved, and no fill is removed or placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (attempt 4)
   * - Pins moved
     - 64, on 21 spare cells, the version tie and 2 logic cells (``u_regs._0916_/C1``, the ``irq`` register's ``D``)
   * - Nets
     - 21 new, 17 existing ones changed (10 with a branch, 8 cut, 5 of them spare ties routed again whole), 2 clock nets with 3 added sinks
   * - Cells changed
     - 0 of 54,616 (every cell, fill and tap held, ``make revd-frozen-check``)
   * - Router violations on the new wires
     - 0 (15,673 between held wires, pins and the held clock wires' blockages, which stay in the routing session)
   * - Antenna violations on the nets routed whole
     - 0
   * - Masks that change, with differing shapes
     - mcon 56, met1 100, via 110, met2 140, via2 160, met3 80; none below mcon and none from via3 up (``make revd-masks``)

Each branch ends on a held wire that reaches its net's driver below met4, 43 to 503 um from the new pins (``build/ecod/change/reports/branches.txt``). The clock branch of ``clknet_leaf_3_cfg_clk_tap_registers`` runs 163 um from the interrupt register's clock wire to cluster ``f00``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result on sign-off's parasitics at 11.1 ns
   * - 1
     - ``IRQ_ENABLE`` bit 6 on its byte's gated clock ``u_regs._0017_``; the read term at input ``A`` of the multiplexer's last ``nand3`` through an ``o21ai`` and an ``a21oi`` of cluster ``f00``
     - Setup -1.076 ns at ``read_data[6]``: the two drive-1 gates sit 70 to 100 um from the multiplexer and added 1.85 ns to an input that arrived 0.78 ns before its limit. The gated clock net's 220 um branch put its six registers 0.17 ns later (``cfg_clk`` latest 3.539 ns) and its pins at 207 ps of slew at tt, over the 150 ps limit
   * - 2
     - Both new ``cfg_clk`` registers on the ungated leaf ``clknet_leaf_3_cfg_clk_tap_registers`` (3.469 ns, the earliest ungated ``cfg_clk`` leaf), ``IRQ_ENABLE`` bit 6 loaded through a spare mux with its byte's clock-gate enable; the read term at input ``C1`` of ``u_regs._0916_``, which arrives 3.4 ns before the latest input of the ``nand3``
     - Setup +0.145 ns, the change's endpoints +0.197 ns, hold +0.076 ns, clocks pass. ``cfg_clk`` latest 3.507 ns. The cut of ``u_regs._0214_``'s freed branch took out a via3 and met4 jog, which the mask check caught; with met4 and met5 held in the cut, only mcon to met3 change and ``cfg_clk``'s latest arrival is 3.506 ns. Taken to a full sign-off run
   * - 3
     - Both new ``cfg_clk`` registers one level up, on ``clknet_2_1_0_cfg_clk_tap_registers`` (3.250 ns, an ``inv_6`` that drives the buffer of leaves 2 and 3)
     - Clock slew 214 ps at tt on the new pins, over 150 ps: an ``inv_6`` can't drive a 130 um branch. Setup +0.145 ns. Dropped
   * - 2, full sign-off at 11.1 ns
     - ``signoff run signoff/tdp_d90.toml --record`` on attempt 2
     - ``antenna``: ``net3274`` on met3 at the mux, 414 against 400, because its branch ended on a piece that only met4 joins to its driver. ``electrical``: slew 1.95 ns and 63 fF on the clock gate's enable (an ``o21ai_1``) with its 200 um branch to the mux, and 1.44 ns on the ``a31oi_1`` that ends the interrupt's OR, with 140 um to the ``or2`` of ``f00``. ``routing``: met3's minimum area at the pad of a via3 that the cut of ``u_regs._0214_`` left alone. Every other check passed, ``frozen`` with ``base_layers`` and ``layers`` included
   * - 4
     - Branches end on wiring joined to the driver below met4; the enable reaches the mux through two inverters of ``s72``, the small cluster nearest it; the interrupt's OR moves to ``s72`` (a ``nor2`` and a ``nor2`` as inverter), with the new term buffered by ``f00``'s ``buf_4``; a cut keeps the wire before a via to a held layer
     - Antenna and routing pass, the enable's slew passes. Setup +0.145 ns, hold +0.076 ns, the change's endpoints +0.202 ns. The electrical check still fails at 10 pins at ss_100C_1v60: 1.20 ns of slew at the ``a31oi_1`` (``u_regs._1426_/Y``) over the 100 um to ``s72``, and 1.011 ns at the ``and3_1`` of the ``STATUS`` write strobe (``u_regs._1295_/X``) with its 200 um to ``s28``, against 1.0 ns. ``cfg_clk``'s latest arrival is 3.507 ns. Kept
   * - 5
     - Attempt 4 with a spacing rule on the new wires of the three nets that miss (``u_regs._0725_``, ``u_regs._0594_`` and the ``cfg_clk`` leaf), since half of each one's load on sign-off's parasitics of attempt 4 was coupling to its neighbours (15.6 of 29.9 fF, 25.6 of 50.6 fF and 26.2 of 50.1 fF). 5a: the tree's own rule ``CTS_NDR_0``, which the layout holds; 5b: twice the minimum spacing on met1 to met3, a rule of the route session alone. The route script's change and both net lists are in ``runs/revd_attempt5.patch``
     - Judged on the flow's own extraction at ss_100C_1v60, beside attempt 4 on the same extraction (1.237 ns at ``u_regs._1426_/Y``, 1.035 ns at ``u_regs._1295_/X``, 3.345 ns at the new ``cfg_clk`` registers). The rule halves the coupling, but the router takes longer paths round its neighbours: 5a gave 209 um for the ``a31oi_1``'s net against 140 um, and 1.456 ns, 0.999 ns and 3.348 ns; 5b gave 130 um and 1.106 ns, but 1.093 ns at the write strobe and 3.358 ns at the new registers, whose branches grew by 40 and 70 um. Neither brings the ``a31oi_1`` under 1.0 ns, so neither was taken to sign-off's parasitics. Dropped

The proof of attempt 2 with ``IRQ_ENABLE`` bit 6 in the RTL on its byte's gated clock found no relation between the registers in 799 s (exit 2). The RTL patch then put the bit on the ungated ``cfg_clk`` with the load enable of its byte, and the proof found the two differing on the edge that ends a register reset, since the clock gate's enable also opens during reset. With that enable in the RTL too, the routed netlist of attempt 2 proves equal to revision D's RTL (complete, exit 0 after 71 s), and so does attempt 4's (exit 0 after 68 s, ``make revd-proof``). Revision D's RTL against revision C's netlist fails at ``read_data[0]`` alone with every other point decided, and with ``ID`` bit 0's tie moved at ``irq`` and ``read_data[6]``; in both the three new registers of the RTL have no partner (``make revd-proof-against-c``).

Clock
-----

The two clock nets that gain sinks keep every wire and get one branch each. On sign-off's parasitics of the 11.1 ns judging run (``make revd-clock-sinks``, per sink in ``runs/revd_clock_sinks.txt``), ranges over each net's sinks, before and after:

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - ss before, after ns
     - tt before, after ns
     - ff before, after ns
   * - ``clknet_leaf_3_cfg_clk_tap_registers``
     - 7, and ``spare_f00_flop_0``, ``spare_f00_flop_1``
     - 3.469 to 3.470; 3.500 to 3.507
     - 2.027; 2.046 to 2.051
     - 1.388; 1.402 to 1.406
   * - ``clknet_leaf_30_clk_tap_east_10``
     - 15, and ``spare_f03_flop_0``
     - 3.132 to 3.134; 3.148 to 3.150
     - 1.829 to 1.831; 1.839 to 1.841
     - 1.271 to 1.273; 1.278 to 1.279

``cfg_clk``'s latest arrival rose from 3.478 to 3.507 ns at ss and misses the 3.5 ns limit by 7 ps; the registers already on the leaf move 31 to 34 ps, the interrupt register to 3.504 ns, and the two new ones arrive at 3.507 ns. Skew is 0.258 ns for ``cfg_clk`` and 0.557 ns for both clocks, within 0.6 ns, and ``clk``'s arrivals are unchanged (2.950 to 3.340 ns). The leaf's inverter drives a 163 um branch, and no spare flip-flop lies nearer than 120 um to any of the register file's ungated ``cfg_clk`` leaves, which arrive at 3.469 to 3.478 ns: a branch that long costs about 30 ps on any of them, and one level up the tree (attempt 3) the inverter can't drive it. No choice of spare and net that the attempts tried keeps the limit. A delay stage of spare inverters or a buffer ahead of the new registers, which would let them join the register tap 53 um away (2.735 ns) within the skew limit, was not tried, so this record does not show that nothing would serve. It is a finding for the base layers: a flip-flop within about 50 um of those leaves (about x 1770 to 1810 um, y 1880 to 1915 um) would have served. The flow's own extraction, which reads the tree lighter, gives 3.344 ns (``make revd-clock-report``, which passes).

Revision C's 14 ps at ``clk``'s latest sink was traced with the same script (``runs/revc_clock_trace.rst``).

Spares after the change
-----------------------

The spare map marks the 21 used cells with their connections (``make revd-spare-map``), and the version table reads 0x3, and fails against 0x2 (``make revd-spare-cases``). The reach of the 762 spares that remain is measured and not judged (``make revd-spare-reach``). The change took the nearest cells of clusters ``f00``, ``f03``, ``s28`` and ``s72``, so near the register file the farthest logic cell now lies 213.9 um from an inverter (1,963 logic cells beyond 150 um), 219.7 um from a NAND2 (1,249), 182.5 um from a NOR2 (395), 620.6 um from an AND2, 629.0 um from a buffer and 325.0 um from a flip-flop. The other types are as in revision C.

Findings for the base layers
----------------------------

Three limits of this change come from where the spares stand, not from the change itself, and none of the choices of spares that the attempts tried mends them. A delay stage of spare inverters or a buffer ahead of the new registers on the register tap was not tried for the clock (section What was not run), so the clock finding holds for the tried choices alone.

.. list-table::
   :header-rows: 1

   * - Net or clock
     - Driver
     - Nearest usable spare
     - Result
     - Missing cell
   * - ``irq``'s new OR, on ``u_regs._0725_``
     - ``a31oi_1`` ``u_regs._1426_`` (1800, 1880 um)
     - ``s72``, about 100 um
     - 1.20 ns of slew
     - an inverter or OR within about 60 um
   * - The ``STATUS`` write strobe ``u_regs._0594_``
     - ``and3_1`` ``u_regs._1295_`` (1780, 1915 um)
     - ``s28``, about 200 um, where the rest of the bit's next-state logic stands
     - 1.011 ns of slew
     - a NAND2 beside the bit's next-state logic, or that logic nearer the strobe
   * - Ungated ``cfg_clk`` leaves of the register file
     - ``clkinv_16`` and ``inv_16`` leaves at 3.469 to 3.478 ns
     - ``spare_f00_flop_0`` and ``_1``, 163 um of branch
     - 3.507 ns, 7 ps over
     - a flip-flop within about 50 um of those leaves (x 1770 to 1810 um, y 1880 to 1915 um)

The spare placement of revision C reached every logic cell from its cell's own type, and rated a drive-1 gate for 150 um of added route. The drivers here are weaker: a gate with three transistors in series, a drive-1 ``and3`` with seven loads already, and clock leaves that arrive within 31 ps of the insertion limit.

Test patterns
-------------

``make revd-patterns`` on revision D's routed netlist with its spare map: 437,306 faults counted (4,580 on the 760 unused spares counted apart), the 21 used spares and two of their tie cells modelled, the three new flip-flops on no chain taken as unknown in every pattern. Fault coverage 95.14 %, test coverage 95.30 %, 3,778 patterns and the chain test, 254.2 ms of test at 25 MHz, 586 s. The planted capture fault of the replay now falls in pattern 11, which the replay case reads from the generator's report. Revision C's pattern set comes out byte for byte with the changed generator (its patterns, fault list and report but the run time). The gate-level replay of every pattern and the chain test passes (44,872,625 bits compared, 0 mismatches, 2,176 s of simulation on 4 jobs), the planted capture fault fails it at pattern 11 as the report names, a report edited to name pattern 12 misses, and the planted scan-data fault fails the chain test at cycle 1681 (``make revd-patterns-replay``, ``make revd-patterns-replay-cases``).

Run 07
------

Run 07 is ``make signoff-revision`` on a clean checkout of commit e98a7e2 with an empty build folder, on 15 cores, beside the ``--record`` runs of revision D in the development checkout. It began at 06:08:30 and ended at 07:48:46, after 6,016 s (100 minutes), with exit status 2.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF SHA-256
     - GDS SHA-256
     - As recorded
   * - Run 04 (80 MHz)
     - ``3c58e1015577e005...``
     - ``f53e56fbec3f3e08...``
     - yes
   * - 90 MHz round 1
     - ``b6f6c16b7b01c8f9...``
     - ``5400c3ce212e8057...``
     - yes
   * - Revision B
     - ``55ec6996d2c22a70...``
     - ``947de822dd7f1e1d...``
     - yes
   * - Revision C
     - ``f915b7d555625ab3...``
     - ``2c5cf766d74789b0...``
     - yes
   * - Revision D
     - ``d26947d64d74dc1f...``
     - ``6d60a7adff4909a5...``
     - yes

Times, from the build folder's files: the 80 MHz layout in 3.5 minutes, run 04's sign-off run (for the parasitics that the 90 MHz round reads) in 31, the 90 MHz, revision B and revision C rounds in 9, revision D's change in 1.5, then ``make revd-signoff`` in 55: its own checks one after another (the proofs, the patterns in 9 minutes and their replay in 1,881 s of simulation on 4 jobs) beside its three sign-off runs, two at a time, of 27 to 32 minutes each.

Every own check passed: ``revd-frozen-check`` and its cases, ``revd-proof``, ``revd-proof-against-c``, ``revd-masks`` and its case, ``revd-clock-report``, ``revd-spare-cases``, ``revd-bench-on-c`` (failing on revision C's RTL, as it must), the scan shift, the four-state simulation, ``revd-patterns`` (patterns and fault list equal byte for byte to the recorded ones; fault coverage 95.14 %, test coverage 95.30 %), ``revd-patterns-replay`` (3,778 patterns and the chain test, 44,872,625 bits compared, 0 mismatches) and its three cases.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run 07
     - Setup, hold (ns), power (mW), run 07
     - As recorded (``--record``, configurations of 0c4364a)
   * - ``tdp_d80``
     - SIGNOFF FAIL, 29 passed; failed: electrical, record
     - +1.136, +0.076, 185.0
     - SIGNOFF OPEN (electrical), +1.136, +0.076, 185.0
   * - ``tdp_d83``
     - SIGNOFF FAIL, 29 passed; failed: electrical, record
     - +1.045, +0.076, 189.7
     - SIGNOFF OPEN (electrical), +1.045, +0.076, 189.7
   * - ``tdp_d90``
     - SIGNOFF FAIL, 29 passed; failed: electrical, record
     - +0.145, +0.076, 199.2
     - SIGNOFF OPEN (electrical), +0.145, +0.076, 199.2

Apart from run times and file paths, each report of run 07 equals the recorded one item for item, IR drop, power and every slack included, except in three checks. ``electrical`` fails at the same 10 pins; it is open in the recorded runs because the pending rows came in after commit e98a7e2. ``record`` is an error in run 07, since e98a7e2 holds no row of revision D in ``runs/signoff.csv`` (the ``--record`` runs wrote them later). ``lock`` found no lock to compare with in run 07's checkout and does not apply there.

The ``--record`` runs of all three configurations were made again from 09:12 to 10:10 on 2026-12-24, two at a time, with the configurations of commit 0c4364a, whose ``[frozen]`` reason now says that ``IRQ_ENABLE`` bit 6's register sits on the ungated ``cfg_clk`` leaf with its load multiplexer, as attempt 4 built it, and names ``make revd-frozen-check``. They wrote the same figures to ``runs/signoff.csv`` as the first ones, and each gave SIGNOFF OPEN with 30 checks passed and electrical open (``runs/revd_signoff.txt``); the first record run of ``tdp_d80``, made before the pending rows, had failed on the same pins.

The kernel stopped run 07's ``tdp_d80`` run at 07:16 for memory, while three sign-off runs were going on the machine (run 07's two and a ``--record`` run in the development checkout). Its summary line in ``build/ecod/signoff.txt`` is therefore not a verdict, and the make ended with exit status 2. ``signoff run signoff/tdp_d80.toml`` was started again by hand in run 07's checkout at 07:43:42 and ended at 08:11:00 with the verdict in the table. Without the stop, ``make signoff-revision`` would have taken about 2 hours.

What was not run
----------------

* The ``--release`` runs of ``tdp_d80``, ``tdp_d83`` and ``tdp_d90`` were not made: with electrical open, a release run fails on the open item.
* The electrical misses were not taken further than attempts 4 and 5. A third drive stage for the interrupt's new OR, or the whole ``STATUS`` bit 6 next-state logic moved beside the write strobe, would need spares that are not there (section Findings for the base layers). Four more arrangements were weighed on attempt 4's parasitics and not built. The clear's NAND in cluster ``s72``, 54 um from the strobe's ``and3_1``, leaves about 300 um from ``s72`` to the bit's next-state logic in ``s28`` on a drive-1 gate, where the drive-1 spares of this change give 0.74 to 0.79 ns of slew over about 130 um (``revd_read_6_term``, ``revd_irq_next``). Gating the inputs of the interrupt's ``a31oi_1`` instead of its output needs a NOR with the pixel reset and two ORs on one status bit and its enable, five new drive-1 nets of 90 to 180 um. The interrupt register's own scan multiplexer as the OR would take its scan data through spare gates, which the pattern generator's chain tracing and the frozen check's chain comparison do not follow. Only the event register on the ``cfg_clk`` leaf, without the enable's, saves about 26 um of branch and one clock pin, an estimated 6 ps of the 7 (from the leaf's 31 to 34 ps for its 40 fF of branch), and the enable register would still need an ungated leaf of its own.
* The order lets ``via3`` and ``met4`` change for a net that can't be routed on met1 to met3 after a well-founded attempt. That was weighed for the three nets that miss and not built, since met4 carries no less load per micron than the layers they use: on the slow parasitics of the 11.1 ns judging run, a least-squares fit over the 4,585 nets that lie wholly between x 1600 and 2000 um and y 1750 and 2100 um gives 0.164 fF/um on met1, 0.169 on met2, 0.210 on met3, 0.189 on met4 and 0.043 fF a via (``make revd-layer-capacitance``, ``runs/revd_layer_capacitance.txt``; it fails on parasitics it can't read, ``make revd-layer-capacitance-case``). The ``a31oi_1``'s net has 88 of its 140 um on met2 and 50 on met3, so the same route with its met3 on met4 would carry about 1 fF less of its 29.9 fF, and its met2 on met4 about 2 fF more, with two more vias a jog; 1.0 ns of slew there needs about 6 fF less. The write strobe's net, with 145 um on met3, would shed about 3 fF on met4, which might bring its 1.011 ns under 1.0 ns; the clock leaf's branch, with 144 um on met3, would shed as much, about 2.5 ps of the 7 ps it misses by (from the 31 to 34 ps that its 40 fF of branch cost). With the ``a31oi_1`` and the clock still missing, ``via3`` and ``met4`` would change for no signed-off revision.
* The clock net that the new ``cfg_clk`` registers join was chosen again among every ungated ``cfg_clk`` net of revision C that passes the rising edge within 250 um of cluster ``f00``'s two flip-flops (``make revd-clock-candidates``, ``runs/revd_clock_candidates.txt``, from the clock sink files of revision C's 11.1 ns judging run; it fails on a flip-flop that the layout does not hold, ``make revd-clock-candidates-case``). Nearest are the register tap itself, a ``clkbuf_16`` whose wiring passes 53 to 64 um from the flip-flops, and the leaf of the gates' tap that drives it, 61 to 72 um away. Their drivers arrive at 2.735 and 2.284 ns at ss_100C_1v60, and the skew limit of 0.6 ns over both clocks allows no sink before 2.878 ns (the latest sink, 3.478 ns, less 0.6), which a branch of about 60 um does not bridge. A spare buffer or inverter pair as a delay ahead of the new registers would put a cell into the clock tree, where the order allows only the used flip-flops as clock-tree changes, so none was built. Within the latest-arrival and skew limits lie only the register tap's leaves (3.469 and 3.474 ns, from 151 um; attempts 2 and 4 use the nearer one), its two ``inv_6`` nets at 3.245 and 3.248 ns from 176 um (attempt 3: 214 ps of clock slew at tt over 130 um of branch, against 150), and the last ``clkbuf_4`` delay cells ahead of the register file's clock gates at 2.97 to 2.99 ns, from 186 um. A ``clkbuf_4`` is weaker than the ``inv_6`` of attempt 3 and its branch would be longer, so those were not built.
* The proof against revision C with bit 0's tie moved stops after its witness and leaves 33,309 points undecided; the first proof, against revision C as it stands, decides every point. Neither diagnosis is certified by the checker.
* ``make signoff`` with revision D was not run as a whole; run 07 ran ``make signoff-revision``, which builds revision D with all that it starts from (section Run 07).
* Gate-level simulation of revision D's bench on the routed netlist ran only inside sign-off (``gatesim``), as for the other revisions.
