Compact derivative: closure of arrangement A
============================================

Arrangement A (run record Compact derivative: macro arrangements) was taken through detailed routing at 11.1 ns and 22.2 ns in ``build/tdps/a`` (``make tdps-gds``), judged on sign-off's parasitics at 11.1 ns (``make tdps-judge``, a sign-off run of ``signoff/tdps_90.toml`` with ``--only parasitics,slack,clocks,electrical`` on the layout), and repaired by the scripted timing ECO in ``eco/tdps`` (``make eco ECO_REVISION=tdps``). Timing figures marked "flow" are the flow's own extraction, those marked "judged" sign-off's. The clock is measured over both clocks at ss_100C_1v60 with derates by the project's scripts on the judged parasitics (``make tdps-judge-final``).

First routed layout
-------------------

The first routed layout met every figure of the flow but four setup ends (-0.414 ns, flow), and the judging run found one end at -0.342 ns, nine pins over the 1 ns slew limit and hold at +0.062 ns. The clock on sign-off's parasitics, 2.487 to 3.269 ns with 0.782 ns of skew, missed the skew limit. Its earliest sinks were lane 5's, at 2.49 to 2.56 ns. The routed balance stage, which is the released flow's script, finds the column taps by their names (``clk_tap_column_N``), and the derivative's trunk script had named them by read channel and column, so no column tap was balanced after routing. The taps are now numbered over all channels under the released names. The routed balance then brings every tap within 0.22 ns of the latest, the matched filter's gated tree at 3.186 ns (flow), and the clock on sign-off's parasitics came out at 2.875 to 3.270 ns with 0.395 ns of skew, 230 ps inside the 3.5 ns limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed layout
     - Taps balanced by name
   * - Setup, flow: WNS, TNS, failing ends
     - -0.414 ns, -0.567 ns, 4
     - -0.416 ns, -0.569 ns, 4
   * - Hold, flow, ss and ff
     - +0.298 and +0.056 ns
     - +0.504 and +0.070 ns
   * - Setup, judged
     - -0.342 ns, 1 end
     - -0.344 ns, 1 end
   * - Slew, judged, ss_100C_1v60
     - 9 pins over 1 ns, worst 1.446 ns
     - not judged (electrical left out)
   * - Clock, judged: insertion delay, skew
     - 2.487 to 3.269 ns, 0.782 ns
     - 2.875 to 3.270 ns, 0.395 ns
   * - Utilization routed, router violations, antenna violations
     - 67.07 %, 0, 0
     - 67.07 %, 0, 0

Timing ECO
----------

Each round is a round of the released ECO flow on the derivative's routed database, with its changes listed, the changed nets routed again with every other wire held, antennas cured by metal bridges alone, the frozen-database check against the round's start, and the routed netlist proved against revision E's RTL.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edits
     - Result
     - Kept
   * - 1
     - ``repair_design`` then ``repair_timing`` on the flow's parasitics
     - -1.077 ns, 41 ends (flow): the slew buffers that repair put into the column gap beside lane 4's macro came back 0.9 ns slower once routed, on the matched filter's ``row_valid`` paths
     - no
   * - 2
     - ``repair_timing`` alone (round 1)
     - -0.079 ns, 4 ends (flow); judged -0.024 ns at one end, and the same nine slew pins
     - yes
   * - 3
     - a slew margin of 40 % in place of 10 % at global route, for the layout itself
     - -0.723 ns, 916 ends (flow) on the routed layout: the wider margin buffered the matched filter's broadcast nets into slower paths
     - no
   * - 4
     - round 2: the drivers of the four nets behind the nine slew pins taken to the strongest cell of their kind
     - -0.381 ns, 9 ends (flow): the larger input pins slowed the paths into them
     - no
   * - 5
     - round 2: a ``buf_8`` halfway along each of the four nets
     - -0.079 ns, 4 ends (flow); judged -0.040 ns at one end, and 10 other pins over the slew limit, worst 1.635 ns at ``u_filter.gather_corner[0][4]``
     - no
   * - 6
     - round 2: ``repair_design`` and ``repair_timing`` on sign-off's parasitics of round 1, from a judging run of round 1 that read its GDS, so that repair sees the pins that sign-off finds
     - on the layout with the reset bypass below, round 1 changed no cell, the judging run of round 1 passed electrical, slack, clocks and LVS, and round 2 changed no cell, so round 2 was taken out again
     - no

Sign-off's extraction finds long nets over the slew limit where the flow's saw them under it, and each repair on the flow's parasitics of the first layouts moved the misses to other nets. Once the reset bypass below was changed, the routed layout met setup by +0.171 ns on the flow's extraction and every check of the judging run, so the timing ECO keeps a single round (``eco/tdps/round1.mk``), which changes no cell and places the fill again.

The round's fill first came out with no supply connection (784,124 supply pins of fill cells on no net in sign-off's ``grid`` check of a ``--record`` run, which was stopped), because the round's edit script set no global connection rules for the fill that it places again. The edit script now sets them, as revision C's does, and ``grid`` passes on the round's layout.

Crossings
---------

A development sign-off run of ``tdps_90`` on attempt 5 (not kept: its folder was removed with the ECO folder while it ran, so only its first checks were read) failed ``crossings`` with 8,182 unsynchronised paths from ``rst_n`` and a finding that ``rst_n`` reaches stage 1 of registers that feed more than one flip-flop. The synthesis of revision E's RTL gives the pixel reset's test bypass (``tdp_reset_sync``, ``test_mode ? rst_n : stage1``) as an ``a222oi`` with the consensus term of ``rst_n`` and the synchronised reset, which keeps ``rst_n`` on every pixel-domain reset in functional mode, where ``test_mode`` is 0. The released synthesis of the head RTL gives a ``mux2`` there. The derivative's place stage now puts a ``mux2i`` of the same function without that term in the ``a222oi``'s place, before placement, and the placed and routed netlists are proved equal to revision E's RTL. With it the routed layout met setup by +0.171 ns and hold by +0.078 ns on the flow's extraction, and the judging run found +0.183 ns of setup slack, +0.070 ns of hold slack, no slew, capacitance or fanout miss, and LVS clean. The same run passed lock, design, size, structure, equiv, placement, antenna, parasitics and corners, and failed electrical and slack as the judging run of attempt 5 did.

Sign-off
--------

``signoff run signoff/tdps_83.toml --record`` and ``tdps_90.toml --record`` on the round's layout at commit 6133ccb, side by side, and then ``tdps_80.toml --record`` on the same layout, each gave SIGNOFF PASS with 29 checks, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (``runs/tdps_signoff.txt``, figures in ``runs/signoff.csv``). The die-area goal of 4.87e6 to 5.07e6 um2 passes at 4.966e6 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12.5 ns
     - 12.0 ns
     - 11.1 ns
   * - Setup slack, ss_100C_1v60
     - +1.583 ns
     - +1.083 ns
     - +0.183 ns
   * - Hold slack, ff_n40C_1v95
     - +0.070 ns
     - +0.070 ns
     - +0.070 ns
   * - Static IR drop, VDD and VSS
     - 0.46 % and 0.42 %
     - 0.47 % and 0.43 %
     - 0.51 % and 0.46 %
   * - Power, tt_025C_1v80, workload
     - 188.8 mW
     - 193.7 mW
     - 203.5 mW

The clock over both clocks on the 11.1 ns run's parasitics (``make eco-clock-corners ECO_REVISION=tdps``) is 2.761 to 3.302 ns with 0.540 ns of skew at ss_100C_1v60, 1.625 to 1.886 ns at tt_025C_1v80 and 1.089 to 1.291 ns at ff_n40C_1v95. The latest arrival is 198 ps inside 3.5 ns, and the sign-off ``clocks`` check, clock slew at the typical corner included, passes.

What was not run
----------------

* No ``--release`` run, no hand-off views and no stuck-at patterns or replay were made for the derivative, and its own scan-shift, four-state, complete-proof, version-proof and spare-reach targets were not run to the end on this layout.
* The equivalence of the routed netlist rests on the ECO round's proof against revision E's RTL (exit 0) and on sign-off's ``equiv`` and ``rtl`` checks; the version ties' proofs of each flipped bit were not run.
