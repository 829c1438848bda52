Run 06: release 1.1 rebuilt from a clean checkout
=================================================

Commit bd6da98 was cloned into an empty folder beside the project, with ``build/`` linked to an empty folder under the cache directory, and ``make signoff`` ran there from nothing: synthesis, the 80 MHz layout and its views, the project's own checks and ``signoff run signoff/tdp.toml``, then ``make signoff-eco`` for the 83.3 MHz and the 90 MHz revisions, each with its ECO round, views, own checks and ``signoff run``. Thread counts are pinned (layout 8, synthesis, ECO and views 4). The commits after bd6da98 change documents and run records only.

.. list-table::
   :header-rows: 1

   * - Result
     - Clean checkout
     - Project folder
   * - 80 MHz routed DEF and GDS, SHA-256
     - ``3c58e1015577e005...``, ``f53e56fbec3f3e08...``
     - the same (run 04)
   * - 83.3 MHz DEF and GDS
     - equal to run 04's
     - equal to run 04's
   * - 90 MHz DEF and GDS
     - ``b6f6c16b7b01c8f9...``, ``5400c3ce212e8057...``
     - ``b6f6c16b7b01c8f9...``, ``5400c3ce212e8057...``
   * - Own checks of ``make signoff``
     - all pass
     - all pass
   * - ``signoff run signoff/tdp.toml``
     - SIGNOFF PASS, 31 checks, ``record`` included (18 of 18 figures within 2 %)
     - SIGNOFF PASS (release run of release 1.0.1)
   * - Own checks and ``signoff run signoff/tdp_eco.toml``
     - all own checks pass; SIGNOFF PASS, 31 checks, ``record`` included (18 of 18)
     - SIGNOFF PASS (release run of release 1.0.1)
   * - Own checks and ``signoff run signoff/tdp_90.toml``
     - all own checks pass; SIGNOFF PASS, 32 checks, ``frozen`` and ``record`` included (19 of 19)
     - SIGNOFF PASS (recording run, and release run at 7b994de)

The run took 114 minutes on 15 cores (``make signoff`` exit status 0), most of it in the three sign-off runs, each of which ends with DRC. The DEF and GDS of all three revisions equal the project folder's, so the layouts of release 1.1 rebuild from committed files alone; the 80 MHz and 83.3 MHz layouts are the ones released in 1.0 and 1.0.1. Verdict lines of the three sign-off runs are in ``r06_signoff.txt``.
