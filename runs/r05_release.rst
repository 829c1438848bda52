Run 05: release 1.0 rebuilt from a clean checkout
=================================================

Commit b2ed819 was cloned into an empty folder beside the project, with ``build/`` linked to an empty folder under the cache directory, and ``make signoff`` ran there from nothing: synthesis, the 80 MHz layout, its views, the project's own checks and ``signoff run signoff/tdp.toml``, then ``make signoff-eco``: the ECO round, the revision's views, its own checks and ``signoff run signoff/tdp_eco.toml``. Thread counts are pinned (layout 8, synthesis, ECO and views 4). The commits after b2ed819 up to the release change documents and run records, and one variable name in the hand-off constraint script, whose output stays the same byte for byte (``make views-80`` and ``make views-check-80`` run again).

.. list-table::
   :header-rows: 1

   * - Result
     - Clean checkout
     - Project folder (runs 04 and ECO 1)
   * - Routed DEF, SHA-256
     - ``3c58e1015577e005...``
     - the same
   * - GDS, SHA-256
     - ``f53e56fbec3f3e08...``
     - the same
   * - ECO revision's DEF
     - equal to run 04's
     - equal to run 04's
   * - Own checks of ``make signoff`` (scan shift and its cases, four-state runs and their cases, floorplan check, both clock reports, clock paths, mutant proof and its case)
     - all pass
     - all pass
   * - ``signoff run signoff/tdp.toml``
     - SIGNOFF PASS, 31 checks, ``record`` included: all 18 figures within 2% of ``runs/signoff.csv``
     - SIGNOFF PASS, 30 checks (the recording run)
   * - Own checks of ``make signoff-eco`` (frozen-database check and its cases, equivalence proof, scan shift, four-state run, routed clock report)
     - all pass
     - all pass
   * - ``signoff run signoff/tdp_eco.toml``
     - SIGNOFF OPEN, 30 checks pass, ``record`` included (18 of 18 figures within 2%); ``frozen`` and the budget goal open on the 'tool:' rows
     - SIGNOFF OPEN, 29 checks pass, ``frozen`` and the budget goal open on 'tool:' rows

Release runs
------------

``signoff run --release`` ran in the project folder on both configurations at the release's flow.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/tdp.toml --release``
     - SIGNOFF PASS, 31 checks, ``record`` included (18 of 18 figures within 2%)
   * - ``signoff/tdp_eco.toml --release``
     - SIGNOFF FAIL: 30 checks pass, ``record`` included; ``frozen`` and the budget goal fail, because a release run allows no open item and these two stand open on their 'tool:' rows

The clean-checkout run took 70 minutes on 15 cores, most of it in the two sign-off runs (DRC about 25 minutes each).

A first attempt at the two release runs, started beside the clean-checkout run, lost its routing check when the machine ran out of memory with three sign-off runs at once (the router's checker was killed, which sign-off counts as a failure); it was stopped and both runs were made again one after the other.
Verdict lines of all four runs are in ``r05_signoff.txt``.

Release 1.0.1 removes the two rows and the ``[frozen]`` table of the ECO configuration while no round changes a cell, and both release runs then give SIGNOFF PASS (``release_1_0_1.rst``).
