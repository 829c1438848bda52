Revision C: stuck-at test patterns
==================================

The patterns are made by the project's own generator (``atpg/``, ``make patterns``) from revision C's routed netlist (``build/ecoc/final.v`` of round 1, attempt 2) for the protocol of the Interface, section Scan, and replayed on the same netlist in the simulator (``make patterns-replay``). Both ran on 15 shared cores, the generator on 4 threads.

Generator
---------

The generator reads the netlist and the kit's typical Liberty for the cells' functions, traces the eight chains from ``scan_in`` to ``scan_out``, and builds a model of one capture cycle with the clock gates as they act in capture (a gated flip-flop takes its data only when its gate's enable is 1) and the macros' outputs unknown. Its C++ engine simulates 64 faults at once.

1. The chain test (2L+8 = 3,368 shift cycles of 0011 on every chain) is simulated with each fault that can act in shift: the scan data and scan enable pins, the clock trees and the buffers between chain flip-flops. A fault that gives a known wrong bit at a scan output is detected by the chain test.
2. Random capture patterns, 64 at a time, with fault dropping.
3. For each fault left, a SAT query (python-sat, CaDiCaL) on the fault's cone finds a pattern, which is simulated against the remaining faults, or proves that no capture pattern shows it. Such a fault is called redundant only if shift can't reach its site either; otherwise it stays undetected. A query has a budget of 20,000 conflicts.
4. Each run simulates the load, capture and unload of patterns 0 and 1 again and stops on any disagreement with the file it wrote.

A first run on revision C gave 3,610 patterns, and a second one 3,592, because the SAT results were merged into patterns in the order in which the threads finished. The generator now takes them in the order of the targets: two runs side by side then gave the same pattern file, fault list and report byte for byte (3,653 patterns), and the figures below are theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C (``build/ecoc/final.v``)
     - Revision A, for comparison (``build/layout/final.v``, a run before the fix below)
   * - Faults counted
     - 437,162
     - 436,992
   * - Faults of spare cells and their ties, apart
     - 4,724 (783 cells)
     - 0
   * - Detected by the chain test
     - 94,241
     - 94,241
   * - Detected by capture
     - 321,879
     - 321,716
   * - Proved redundant
     - 713
     - 708
   * - Untestable for a stated cause
     - 15,716
     - 15,704
   * - Aborted
     - 2
     - 2
   * - Undetected
     - 4,611
     - 4,621
   * - Fault coverage
     - 95.19 %
     - 95.19 %
   * - Test coverage
     - 95.34 %
     - 95.34 %
   * - Patterns
     - 3,653
     - 3,759
   * - Test time at 25 MHz
     - 245.8 ms (6,144,061 cycles)
     - 252.9 ms
   * - Run time
     - 492 s
     - 470 s

Untestable faults of revision C by cause: the reset pins and ``test_mode`` with their trees, which the protocol holds (9,642), the macros' own pins (2,214), faults seen only at macro inputs (2,044), faults that need known macro outputs (1,673), and 143 tied, open or unobservable. They stay in the count, so the test coverage of 95.34 % includes every fault that only the macros could control or observe. The undetected faults are mostly scan enable stuck-at 0 on flip-flops whose functional data is unknown during the chain test (4,231), which would need a chain test with known functional inputs, and 380 faults that no capture pattern shows but shift can reach.

The generator's small case (``make atpg-case``, ``tests/cases/atpg/small.v``: two short chains, a clock gate, a macro stand-in, one redundant fault) gives the counts set in ``small.case`` in about 7 s, and a second case with a wrong expectation fails as it should ("count: DT 64, expected 65"). Both run in CI.

Replay
------

``tests/scan_patterns_tb.v`` drives the pattern file on the routed netlist with the kit's zero-delay cell models and the SRAM model, exactly as the protocol says, and compares every bit that is not unknown. ``make patterns-replay`` runs the chain test and slices of 100 patterns, four simulator processes at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Revision C, 3,653 patterns and the chain test
     - PATTERNS REPLAY PASS: 43,390,610 bits compared, 0 mismatches, in 38 slices, about 7 minutes (1,712 s of simulation)
   * - Revision A, 3,698 patterns of an earlier run of the generator
     - 43,923,892 bits compared, 0 mismatches, 8 min 9 s
   * - Planted capture fault: ``u_linker._11213_`` stuck at 1, which the generator calls detected by capture in pattern 12 (``tests/cases/replay/linker_step_index_stuck.case``)
     - PATTERNS FAIL with one mismatch, pattern 12 unload, chain 4, cycle 465, as the generator's report predicts
   * - Planted scan-data fault: ``coefficient_table[142]`` ``SCD`` stuck at 0, chain 1 position 913, chain test alone (``tests/cases/replay/chain1_scan_input_stuck.case``)
     - PATTERNS FAIL with 844 mismatches, the first at cycle 1681 of chain 1, as predicted

A pattern file that breaks a rule of the format (a wrong chain length, a missing or unknown name, a bad character, a gap in the numbering, a cut-off file, a stray record) makes the replay fail with its reason. On 200 development patterns the zero-delay replay of the routed netlist gave the same bits as one with unit-delay flip-flops and as the placed netlist without a clock tree, so the replay shows no race in the clock tree. The replay checks no timing.

Not covered
-----------

* The replay forces a fault on a whole net, so a fault on one input pin of a net with several loads can't be planted exactly; both planted faults sit on nets where that makes no difference.
* The planted capture case names pattern 12 of this pattern set. A new run of the generator must bring the case's lines up to date from its report, or the case fails.
* No transition or path-delay patterns, and no memory test of the macros.
