Revision C: the clock arrival traced sink by sink
=================================================

Revision C was judged on sign-off's parasitics before sign-off, and its latest ``clk`` arrival at ss_100C_1v60 came out at 3.340 ns against revision B's 3.326 ns (Revision C: the tapeout base). No clock cell or clock wire changed in the round, so the 14 ps had to come from the signal nets around the tree. This run follows it to the sinks and to those nets.

What was run
------------

``make clock-sinks`` with the default sides (``CLOCK_BEFORE=build/ecob``, ``CLOCK_AFTER=build/ecoc``) ran ``scripts/clock_sinks.tcl`` once per database and corner, on ``final.odb``, the parasitics in each side's ``judge/parasitics`` and ``eco/r90/constraints/tdp_func.sdc``. Each session writes the late rise arrival of the 12,080 register and macro clock pins with their clock and clock net, the late arrival of both edges at every clock net's driver, and the tree of 1,354 clock nets. ``scripts/clock_sinks.py`` then compared the two sides at the three corners (``build/ecoc/clock_sinks/against_ecob.txt``, with the table per sink in ``against_ecob.csv``). ``make revc-clock-trace`` traced the ten sinks that moved most at ss, with the latest sink of each clock (``build/ecoc/clock_sinks/trace_ecob.txt``). Its neighbour search took the 839 signal nets whose routing text differs between the two DEFs. ``make clock-sinks-cases`` saw the comparison fail on its three cases (a missing corner file, a line cut short and a net that neither tree has).

The per-clock figures agree with the judge's ``clock_corners.txt`` of both revisions to the third decimal.

.. list-table:: Late rise arrival, ns
   :header-rows: 1

   * - Corner
     - Clock
     - Revision B
     - Revision C
     - Latest, change
     - Skew, change
   * - ss_100C_1v60
     - ``clk``
     - 2.9522 to 3.3258
     - 2.9504 to 3.3395
     - +0.0137
     - +0.0155
   * - ss_100C_1v60
     - ``cfg_clk``
     - 3.2493 to 3.4770
     - 3.2485 to 3.4779
     - +0.0009
     - +0.0017
   * - tt_025C_1v80
     - ``clk``
     - 1.6605 to 1.9217
     - 1.6610 to 1.9170
     - -0.0047
     - -0.0052
   * - ff_n40C_1v95
     - ``clk``
     - 1.1152 to 1.3424
     - 1.1155 to 1.3402
     - -0.0022
     - -0.0025

The latest sink
---------------

The latest ``clk`` sink is the same register in both revisions, ``u_linker.slot[6].shadow_vx[2]``. It moved from 3.3258 to 3.3395 ns, and the 31 sinks that now lie beyond revision B's latest arrival are all shadow registers of slot 6, under the clock gate ``u_linker._00074_``. The trace gives the arrival at each driver's output on the way:

.. code-block:: text

   clock net                            driver cell   edge   before    after   change    stage
   clk_tap_gates                        clkbuf_16     rise   1.5080   1.5077  -0.0003  +0.0000
   clknet_0_clk_tap_gates               clkinv_8      fall   1.8157   1.8212  +0.0055  +0.0058
   clknet_leaf_1_clk_tap_gates          clkinv_8      rise   2.1178   2.1273  +0.0095  +0.0040
   u_linker._00074__delay8443           clkbuf_4      rise   2.4116   2.4223  +0.0107  +0.0012
   u_linker._00074_                     sdlclkp_4     rise   2.8422   2.8529  +0.0107  +0.0000
   clknet_0_u_linker__00074_            inv_16        fall   3.1030   3.1151  +0.0121  +0.0014
   clknet_leaf_5_u_linker__00074_       clkinv_8      rise   3.3232   3.3369  +0.0137  +0.0016

A stage holds the wire of the net above it and its own cell. About 10 ps of the 14 ps therefore come from ``clknet_0_clk_tap_gates``, the net below the tap of the clock gates: its driver loses 5.8 ps to the larger load and the next inverter 4.0 ps to the slower wire and edge. Its capacitance rose from 89.64 to 94.12 fF, and its coupling to changed nets by 23.6 fF. Most of the remaining 4 ps come from ``clknet_0_u_linker__00074_`` below the gate, which rose from 191.74 to 195.01 fF.

The nets beside the clock wires
-------------------------------

On the 37 clock nets of the traced paths, 155 changed nets pass within 1 um or overlap on the next layer. Every one of them was routed in round 1 (``build/ecoc/round1/routed_nets.txt``): 152 are among the 897 nets routed again for access to the changed cells, and the other three are two spare tie nets and ``u_regs._0106_`` of the edit. Of their 493 runs beside or across a clock wire, 457 are wires that revision B did not have. Along 34 runs the gap is less than the spacing of the clock net's rule (``CTS_NDR_0``: 0.705 um on met3 and 1.24 um on met4). The largest, with the change of the pair's coupling on the ss parasitics:

.. list-table::
   :header-rows: 1

   * - Signal net
     - Clock net
     - Layer
     - Gap um
     - Rule um
     - Run um
     - Place um
     - Coupling fF
   * - ``u_linker._08988_``
     - ``clknet_0_clk_tap_gates``
     - met4
     - 0.375
     - 1.240
     - 47.2
     - 2274, 1887
     - +6.49
   * - ``net611``
     - ``clknet_0_clk_tap_gates``
     - met3
     - 0.370
     - 0.705
     - 23.1
     - 2225, 1851
     - +4.63
   * - ``u_linker._00492_``
     - ``clknet_0_clk_tap_gates``
     - met3
     - 0.365
     - 0.705
     - 24.8
     - 2213, 1765
     - +3.78
   * - ``net6589``
     - ``clknet_0_u_linker__00074_``
     - met4
     - 0.375
     - 1.240
     - 47.2
     - 2153, 1602
     - +11.27
   * - ``net2278``
     - ``clknet_0_u_linker__00062_``
     - met3
     - 0.365
     - 0.705
     - 59.3
     - 2256, 1728
     - +9.14
   * - ``net7852``
     - ``clknet_2_2_0_clk_tap_column_2``
     - met3
     - 0.365
     - none
     - 269.0
     - 2039, 515
     - +45.86

The gap is measured edge to edge and includes via pads, so a wire-to-wire gap can be a little larger (``net7852`` runs one met3 track from the clock wire, 0.38 um apart).

The sinks that moved most do not set the insertion delay. The four history registers of lane 5 on ``clknet_leaf_45_clk_tap_column_2`` moved +22.6 ps to 3.194 ns, and 15 ps of that is at the driver of ``clknet_2_2_0_clk_tap_column_2``. That net has no rule of its own, and in revision B ``net7852`` (``load_slew7852`` to ``load_slew7853``) ran three to five met3 tracks from it. In revision C it runs one track from it for 269 um, which adds 45.9 fF of coupling and 12.4 fF to the net in all. Slot 13's registers under ``u_linker._00062_`` moved +21.4 ps to 3.270 ns through ``clknet_0_clk_tap_gates`` and ``clknet_0_u_linker__00062_``.

Outcome
-------

The 14 ps come from access nets that round 1 routed again at the clock gates' tap and below the clock gate of slot 6. They run on met3 and met4, within the rule's spacing of ``clknet_0_clk_tap_gates`` and ``clknet_0_u_linker__00074_``. Revision C stays within the specification's limits of 3.5 ns and 0.6 ns at every corner, so no change followed. A later round can check its own clock nets the same way with the ``--nets`` list.

Not checked: the sinks that moved earlier (down to -7.4 ps in lane 3's median) were not traced, and neither were the tt and ff corners. The neighbour search reads wires and via pads from the DEF and leaves out pins inside cells. No search was made for revision B's own wires within the rule's spacing.
