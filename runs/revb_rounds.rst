Revision B: functional ECO of the border-ring rule
==================================================

Revision B makes every pixel of the window's border ring (column 0 or 63, row 0 or 63) ineligible as a candidate, and changes ``ID`` from 0x54445001 to 0x54445002 (Interface, sections Processing and Registers; Specification, section Revision B: border ring). It is a base-layer functional ECO on the routed database of the 90 MHz revision (round 1 of its chain, DEF SHA-256 ``b6f6c16b7b01c8f9...``), which meets all three speed grades. The chain lives in ``eco/revb`` (round file, gate-level patch, RTL, model and testbench patches, design files per grade) and ``build/ecob``, and checks the start DEF's SHA-256 before it begins. Its targets are those of the other chains with ``ECO_REVISION=revb``.

Revision A's RTL and testbench stay at the head of the repository. ``make revb-source`` copies ``rtl/`` and ``tb/`` to ``build/ecob/source`` and applies ``eco/revb/rtl.patch``, ``model.patch`` and ``bench.patch``. The sign-off configurations ``signoff/tdp_b80.toml``, ``tdp_b83.toml`` and ``tdp_b90.toml`` read that copy through ``eco/revb/design_b80.json`` and its siblings.

RTL change and testbench
------------------------

The RTL patch clears flag-mask bit k of the peak detector where the pixel of lane k of the flagged beat lies on the ring, decoded from the beat index that goes with the mask, and changes the ``IDENTITY`` constant. The model and testbench patches were written from the changed Interface, apart from the RTL patch. The model patch changes only the candidate rule and its self-test (the corner pixel of that self-test is on the ring). The bench patch changes the expected ``ID`` in three reads, moves one source of the throughput test from column 63 to column 62 so that its check of at least 32 candidates in the first rows stands unchanged, and adds the border cases. No other line is removed.

The border cases run after the throughput test in the same run (``+test=throughput +border``), because sign-off takes at most 12 bench runs. With c 16, e 8, k 4 and a threshold of 1024 on a flat background, each exposure states its expected candidates in the bench:

.. list-table::
   :header-rows: 1

   * - Exposure
     - Case
     - Expected candidates
   * - 1
     - Sources on each edge and in each corner
     - None
   * - 2
     - Columns 1 and 62, rows 1 and 62, dimmer ring neighbour (residuals 100 and 40)
     - One on each side, at the source
   * - 3
     - The same with a brighter ring neighbour (70 and 100)
     - None, the ring pixel suppresses the source and is not a candidate
   * - 4
     - The same with an equal ring neighbour (80 and 80, F equal)
     - None on the west and north sides, one each on the east and south sides
   * - 5 to 8
     - A source entering through column 0 and one leaving through row 63
     - None in the exposure where a source is on the ring
   * - 9
     - Sources in column 7 and column 56 (lanes 7 and 0 inside a row)
     - All six
   * - After 9
     - ``CANDIDATES`` and the closing reports' counts, then ``ID``
     - 17 candidates, 0x54445002

``make revb-bench-on-a`` runs revision B's testbench on revision A's RTL, and it fails as it must: ``FAIL bench 6 of 16 items passed``, with 10 of the 12 runs failing, among them ``test=registers`` (``ID at 000: expected 54445002, read 54445001``) and ``test=throughput,border`` (``exposure 1: 8 candidate reports, but only 0 candidates exist``). The other runs fail on ring candidates that revision A reports in their own stimulus. That run is the reason for the RTL change after freeze. On revision B's RTL every run passes (``PASS bench 16 of 16``), with line coverage 99.7 % and branch coverage 98.2 %, and 28 of 30 mutants caught (20 of 20 in control logic). The two survivors are those of revision A, which stay listed in the README.

A full synthesis of revision B's RTL (``make revb-synth``, which sign-off's equivalence check reads as ``files.synth``) gives 43,008 cells against 43,587 for the frozen RTL (``FLOW-040``). The 579 fewer cells come from a different mapping of unchanged logic, which is why a resynthesis is not the ECO netlist.

The gate-level patch
--------------------

``eco/revb/border_ring.tcl`` edits the frozen netlist in the round's edit stage. It finds every cell by name and checks the type of each cell that it takes over.

* Ring decode from the nine ``u_peak.info_index`` bits that become ``flag_beat``: two ``nor3`` and two ``and3`` for rows 0 and 63, and an ``a22oi`` that gives "not a ring row", beside ``flag_beat``, followed by a ``buf_8``. The three group bits get a ``buf_4`` each beside their registers, and drive the ``or3`` (not the first beat of a row) and the ``nand3`` (not the last) beside the flag-mask registers of lanes 0 and 7, about 400 um away.
* Flag mask: an ``and2`` (``and3`` for lanes 0 and 7) in front of each of the eight ``flag_mask`` registers. These registers are clock sinks, held by the edit stage, so the patch lifts the hold on each alone, moves its D pin to the new gate and holds it again.
* ``ID``: the frozen netlist already decodes ``read_address`` equal to 0 for its own ``ID`` read (``u_regs._0807_``, an ``and4_4`` on the buffered copies of the address bits), and the patch takes that term as it stands, with an ``inv_2`` for its complement; the round's equivalence proof shows the term right. Both data bits arrive last in their cycle (from the pixel reset through the read multiplexer), so no gate is added behind them. Bit 0 takes an ``a41oi_4`` that repeats its multiplexer's last ``nand4`` with the address term folded in and bypasses that gate's buffer; bit 1's last ``nand3_4`` becomes a new ``nand4_4`` with the address term, and the old gate and its net are removed.

Cells are placed beside their loads and legalized into free sites with every other cell locked.

Round 1
-------

Round 1 is the only round. Eight attempts were needed to make it, each from a cause read in its reports.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Whole decoder beside ``flag_beat``, ``ID`` by an ``and2`` and an ``or2b`` behind the multiplexer
     - The route stage added antenna cells on the two single-load nets to lanes 0 and 7 (530 um each), which the splice refuses, since the routing session may add no cell
   * - 2
     - Antenna diodes beside those two loads
     - The router still added two diodes on one of them
   * - 3
     - The ``or3`` and ``nand3`` beside their loads, no diodes
     - Routed clean. Sign-off's slack check at 11.1 ns: setup -0.123 ns on ``ID`` bit 1 (``or2b_1`` behind the multiplexer, 0.54 ns)
   * - 4
     - ``or2_2`` and ``and2b_2`` in place of them
     - The flow read -0.52 ns, worse, not signed off
   * - 5
     - Address term folded into the multiplexers' last gates (above)
     - Routed clean. The first sign-off runs (``--record``) failed only ``electrical``: slew up to 2.69 ns against 1 ns at 45 pins and capacitance over the limit at 4 drivers, all on the row term and the three group bits, which drive 400 um of wire from an ``a22oi_2`` and from ``sdfrtp_1`` outputs
   * - 6
     - A buffer at the source of each of those four nets (above)
     - Routed clean. The 11.1 ns release run, stopped after 18 checks, failed ``electrical`` on slew of 1.258 ns against 1 ns at 22 pins: the ``ID`` address decode stood beside the read-data registers, so the ``read_address`` outputs (``sdfxtp_1``) and the ``nand3_1`` of the address term drove long wires
   * - 7
     - The address decode beside ``read_address[4]``, with ``and3_4`` and ``nand3_4`` for the two address terms (above)
     - Routed clean; slack passes, ``electrical`` fails on slew of 1.261 ns against 1 ns at 26 pins: the ``read_address`` outputs (``sdfxtp_1``) now drove up to 220 um of wire to the decode, ``read_address[8]`` among them
   * - 8
     - No decode of its own: the frozen netlist's address-0 term (``u_regs._0807_``, ``and4_4`` on buffered address copies) and an ``inv_2`` beside bit 1's gate (above)
     - Routed clean, the round kept; sign-off's slack and electrical checks at 11.1 ns pass (setup +0.142 ns, hold +0.072 ns, 19 of 19 electrical items)

Attempts 1 to 7 were not kept. The round's figures (attempt 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1
   * - Cells changed, each counted once
     - 23 of 53,807 (0.043 %): 22 added, 1 removed; budget 538 (1 %)
   * - Nets routed
     - 420: 48 changed, 372 freed for pin access; 351 differ from the start
   * - Router and antenna violations on routed nets
     - 0 and 0
   * - Frozen check (``make eco-frozen-check ECO_REVISION=revb``)
     - Passes: 9 macros, 56,572 taps, both grids, 8 scan chains, 1,354 clock nets with their wires, and every cell and net outside the list of allowed changes; reconnected pins only the D pins of the 8 flag-mask and 2 read-data registers
   * - Proof of the round's routed netlist against revision B's RTL
     - Complete, exit 0 (25 s)
   * - Proof of revision B's RTL against revision A's netlist (the start)
     - Fails, exit 1, at exactly the 10 listed points, 0 undecided
   * - Setup and hold, flow's extraction, 11.1 ns
     - -0.047 ns, hold +0.131 ns at ff
   * - Setup and hold, sign-off's parasitics, 11.1 ns
     - +0.142 ns and +0.072 ns (ff), from the ``tdp_b90`` sign-off runs; ``electrical`` passes
   * - The patch's ten endpoints, sign-off's parasitics (``make revb-path-classes``)
     - setup +1.542, +1.042 and +0.142 ns at 12.5, 12.0 and 11.1 ns (``ID`` bit 0, the worst path of the block at 11.1 ns); hold +0.212 ns at ff (``ID`` bit 1)

The flow's extraction reads the register-domain paths about 0.2 ns slower than sign-off's, as it did for the 90 MHz round, so the round is judged on sign-off's figures. On the parasitics of the sign-off runs (``make revb-path-classes``, ``runs/revb_round1.txt``) the worst setup path at 11.1 ns is ``ID`` bit 0 (``u_px_reset.stage1`` to ``u_regs.read_data[0]``, +0.142 ns), ahead of the linker's slot update (+0.151 ns), and the tightest hold stays ``u_regs.read_data[21]`` at +0.072 ns at ff_n40C_1v95 (+0.073 ns in the start). The paths into the ten D pins that the patch drives hold by at least +0.212 ns at ff.

The proof against revision A fails at ``u_peak.flag_mask[0]`` to ``[7]`` and ``u_regs.read_data[0]`` and ``[1]``, its diagnosis leaves no point undecided, and ``make revb-proof-against-a`` checks that list with ``scripts/changed_points.py``. The diagnosis is not certified by the checker, so that everything else holds rests also on the complete proof of the round against revision B's RTL and on the frozen check, which shows that no cell or net outside the patch's list differs from the start. The list check was seen to fail on the round's own complete proof (``the proof did not find the designs different``).

The shared scripts changed for this chain (the edit stage writes the list of allowed changes, the route stage reads its access nets from it, the frozen check reads it, and the parasitics of a sign-off run are taken only for the DEF streamed to the GDS that it judged). The 83.3 MHz and 90 MHz rounds were run again after the change: their DEFs are ``3c58e1015577e005...`` and ``b6f6c16b7b01c8f9...`` byte for byte, and their frozen checks pass with the lists.

Sign-off
--------

Revision B is signed off at all three speed grades. Each configuration ran with ``--record`` in the project folder on the layout and views of commit ff998f9 (figures in ``runs/signoff.csv``), and then with ``--release``; every run gave SIGNOFF PASS with ``frozen`` against the 90 MHz layout (ports, pins, pin order, outline, clock tree) and the 1 % budget goal (0.043 %). Verdict lines and excerpts are in ``revb_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS tdp_b80: 31 passed; not applicable: levels, faults, record   (--record)
   SIGNOFF PASS tdp_b83: 31 passed; not applicable: levels, faults, record   (--record)
   SIGNOFF PASS tdp_b90: 31 passed; not applicable: levels, faults, record   (--record)
   SIGNOFF PASS tdp_b80: 32 passed; not applicable: levels, faults   (--release)
   SIGNOFF PASS tdp_b83: 32 passed; not applicable: levels, faults   (--release)
   SIGNOFF PASS tdp_b90: 32 passed; not applicable: levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - Figure
     - 12.5 and 25.0 ns
     - 12.0 and 24.0 ns
     - 11.1 and 22.2 ns
   * - Sign-off (``--record``; ``--release``)
     - SIGNOFF PASS tdp_b80, 31 passed; SIGNOFF PASS tdp_b80, 32 passed
     - SIGNOFF PASS tdp_b83, 31 passed; SIGNOFF PASS tdp_b83, 32 passed
     - SIGNOFF PASS tdp_b90, 31 passed; SIGNOFF PASS tdp_b90, 32 passed
   * - Setup slack, ss_100C_1v60, worst of both modes
     - +1.137 ns
     - +1.042 ns
     - +0.142 ns
   * - Hold slack, ff_n40C_1v95 and ss_100C_1v60
     - +0.072 and +0.577 ns
     - +0.072 and +0.577 ns
     - +0.072 and +0.577 ns
   * - Port setup slack: pixel bus, track stream, AXI4-Lite
     - +2.382, +2.488, +5.453 ns
     - +1.882, +1.988, +4.453 ns
     - +0.982, +1.088, +2.653 ns
   * - Static IR drop, VDD and VSS
     - 0.95% and 1.03%
     - 0.97% and 1.05%
     - 1.01% and 1.10%
   * - Power, tt_025C_1v80, workload
     - 184.9 mW
     - 189.6 mW
     - 199.1 mW
   * - Cells changed from the 90 MHz layout (sign-off's goal)
     - 23 of 53,807 (0.043%)
     - 23 of 53,807 (0.043%)
     - 23 of 53,807 (0.043%)

Clock insertion delay and skew on the parasitics of the 11.1 ns ``--record`` run (``make eco-clock-corners ECO_REVISION=revb``), over both clocks: 2.952 to 3.477 ns with 0.525 ns of skew at ss_100C_1v60, 1.661 to 2.033 ns (0.373 ns) at tt_025C_1v80 and 1.115 to 1.393 ns (0.277 ns) at ff_n40C_1v95. No clock cell or wire changed, but the latest ``cfg_clk`` arrival at the slow corner is 12 ps later than in the 90 MHz revision (3.477 against 3.465 ns), which sign-off's clock check and the 3.5 ns limit of the Specification take; the ``clk`` figures are the 90 MHz revision's.

Three sign-off runs side by side, with a view check beside them, ran out of memory on this 47 GB machine: the kernel killed the 12.0 ns ``--record`` run twice and a 12.5 ns ``--release`` run once, each before its end, and a 12.0 ns ``--release`` run that had started before its ``--record`` run ended was stopped. Those runs were started again, two at a time, and ``make signoff-eco`` now runs at most two at once.

The layout picture (``routed`` in the same make target) is ``revb_routed.png``. The change picture (``make eco-picture ECO_REVISION=revb``, attempt 8, both scaled down with ImageMagick) shows the patch cells ringed and the rerouted nets highlighted over the dimmed layout, with each region named:

.. image:: revb_changes.png
   :alt: revision B changes: ring decode beside flag_beat, flag-mask gates beside the flag-mask registers, ID gates beside the read multiplexer, with their rerouted nets
