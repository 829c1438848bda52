Release 1.0.1: release runs of both configurations
==================================================

Release 1.0 ended with the 83.3 MHz configuration failing its release run on two checks, ``frozen`` and the change-budget goal, which stood in the pending list with reasons starting 'tool:'. Those rows were wrong. Sign-off's ``frozen`` check compares a changed layout with the database that it started from, and it stops on purpose when the two are one layout ("frozen.start is the final layout itself"), because such a comparison proves nothing. Round 1 changed no cell, so the revision had no change for ``[frozen]`` to judge.

The configuration ``signoff/tdp_eco.toml`` now has no ``[frozen]`` table and no change-budget goal while no round changes a cell, and both rows left the pending list (commit 7914365). ``make eco-frozen-check`` still shows that the revision's DEF is run 04's byte for byte, and compares macros, tap cells, the power grid and the scan order. When a round of this revision changes a cell, ``[frozen]`` against run 04 and the 4 % budget goal go back into the configuration. Nothing else in the configuration or the constraints changed.

Both release runs ran in the project folder, one after the other, on the layouts of release 1.0 (routed DEF ``3c58e1015577e005...``, GDS ``f53e56fbec3f3e08...``), which ``make gds eco`` rebuilt unchanged before the runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Time
   * - ``signoff run signoff/tdp.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` included (18 of 18 figures within 2%); ``frozen``, ``levels`` and ``faults`` not applicable
     - 31 minutes, 8 jobs, DRC the last check to end
   * - ``signoff run signoff/tdp_eco.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` included (18 of 18 figures within 2%); ``frozen``, ``levels`` and ``faults`` not applicable
     - 32 minutes, 8 jobs, DRC the last check to end

The verdict lines and the check lines of both runs are in ``release_1_0_1_signoff.txt``.

Clean-checkout runs
-------------------

Two clean checkouts of release 1.0 have run ``make signoff`` with ``build/`` linked to an empty folder. Run 05 (commit b2ed819) took 70 minutes on 15 cores. A checkout of commit cc55734 without the locked files beside it took 2 hours 18 minutes on 15 cores, of which the two DRC runs took 54 minutes each. Both rebuilt the recorded DEF and GDS of both revisions, every own check passed, ``signoff/tdp.toml`` gave SIGNOFF PASS (in the second run with ``lock`` not applicable, as no locked files were there), ``signoff/tdp_eco.toml`` gave SIGNOFF OPEN on the two rows that release 1.0.1 removes, and the 18 recorded figures of each configuration came within 2 %. A full ``make signoff`` therefore takes about 70 minutes to 2 hours 20 minutes on 15 cores, mostly in DRC, depending on the machine.
