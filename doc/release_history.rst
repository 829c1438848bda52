Release history
===============

A release of Katoomba-TDP is one commit of this repository, and the table of releases in the README gives each release's commit, the revisions that it ships and the runs behind its figures. Most commits between two releases change documents and run records only. The sections below list, release by release, the other files that changed, and what was built or signed off again because of them. A file named here may have been renamed or removed by a later release.

Release 1.0
-----------

Release 1.0 (commit 0e572ae, and cc55734 with one renamed variable) ships revision A at 80 MHz (run 04) and at 83.3 MHz (ECO round 1). The sign-off figures of both come from ``signoff run`` in the project folder at commit 2ff9019. Run 05, a clean checkout of commit b2ed819, rebuilt both layouts byte for byte in 70 minutes on 15 cores, and its sign-off runs gave the recorded figures within 2 % (``runs/r05_release.rst``). The release run of the 83.3 MHz configuration failed on two 'tool:' rows.

Release 1.0.1
-------------

Release 1.0.1 (commit 4d90b80) ships the same layouts. From the sign-off run at 2ff9019 up to this release, these files changed outside documents and run records:

* ``flow/handoff_sdc.tcl``, where a variable was renamed and its comments changed. The hand-off SDC of both modes stays the same byte for byte.
* ``flow/views.mk``, in a comment.
* ``signoff/tdp_eco.toml``, which has no ``[frozen]`` table and no change-budget goal while no round changes a cell.
* ``signoff/pending``, which was removed.

Both release runs passed at commit 7914365 (``runs/release_1_0_1.rst``).

Release 1.1
-----------

Release 1.1 (commit 5936947) adds revision A's 90 MHz speed grade, round 1 of an ECO chain of its own on run 04, with the round scripts of commit 88a146e (``runs/eco90_rounds.rst``). These files changed from release 1.0.1:

* The ECO scripts, now one set for both ECO revisions: ``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_splice.py``, ``flow/eco_finish.tcl``, ``flow/common.tcl``, ``flow/layout.mk``, ``flow/views.mk``, ``Makefile``, ``scripts/check_eco.py``, ``scripts/judged_parasitics.py``, ``scripts/layout_picture.tcl``, ``tests/cases/eco/clock_wire_moved.case``, ``tools/README.rst`` and ``.gitignore``.
* The 90 MHz revision's own files: ``eco/r90/``, ``signoff/tdp_90.toml``, ``views/r90/`` and its row in ``signoff/pending``.

Run 06, a clean checkout of commit bd6da98 with the scripts of this release, ran ``make signoff`` for all three speed grades in 114 minutes on 15 cores. Every layout came out byte for byte as recorded, every own check passed, and the three configurations gave SIGNOFF PASS with their recorded figures within 2 % (``runs/r06_release_1_1.rst``). A full ``make signoff`` then took about 70 minutes to 2 hours 20 minutes for two revisions and about 2 hours for three on 15 cores, depending on the machine.

Release 1.2
-----------

Release 1.2 (commit 0c94901) adds revision B at three speed grades (``runs/revb_rounds.rst``). These files changed from release 1.1:

* The ECO scripts: ``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_access.tcl``, ``flow/eco_route.tcl``, ``scripts/check_eco.py``, ``scripts/judged_parasitics.py`` and ``tests/cases/eco/cell_outside_list.case``.
* The views: ``flow/views.mk`` and ``flow/handoff_sdc.tcl``.
* ``scripts/layout_picture.tcl``.
* ``scripts/path_classes.tcl``, with optional classes for a patch's endpoints, which the other revisions don't set.
* ``Makefile`` and ``.ci/run``.
* Revision B's own files: ``flow/revb.mk``, ``eco/revb/``, ``scripts/changed_points.py``, ``signoff/tdp_b80.toml``, ``signoff/tdp_b83.toml``, ``signoff/tdp_b90.toml``, ``views/rb80``, ``views/rb83`` and ``views/rb90``.

With these scripts the 83.3 MHz round gives run 04's DEF and GDS byte for byte, and the 90 MHz round its DEF ``b6f6c16b7b01c8f9...`` byte for byte (``runs/revb_rounds.rst``). ``make signoff`` now also builds revision B and runs its three sign-off runs side by side. That whole run was not timed for this release. From its parts (revision A as in run 06, revision B's round in about 6 minutes, its views in about 12, its three sign-off runs two at a time in about 80 to 110), it is expected to take about 3.5 to 4.5 hours on 15 cores.

Release 1.3
-----------

Release 1.3 (commit 4293777) adds revision C, the tapeout base, at three speed grades with its stuck-at patterns (``runs/revc_rounds.rst``, ``runs/revc_patterns.rst``). These files changed from release 1.2:

* The ECO scripts: ``flow/eco.mk``, ``flow/eco_route.tcl``, ``flow/eco_finish.tcl`` and ``flow/common.tcl``, whose new steps only revision C's round file switches on.
* ``tools/tools.mk``, with one new variable.
* ``flow/views.mk``, with one hand-off SDC a corner for the 90 MHz revision and revision C's view sets.
* ``scripts/path_classes.tcl``, with an optional watched hold path.
* ``Makefile``, ``.ci/run``, ``signoff/pending`` (emptied) and ``views/r90/MANIFEST.txt``.
* Revision C's own files: ``flow/revc.mk``, ``flow/spares.mk``, ``flow/atpg.mk``, ``flow/replay.mk``, ``eco/revc/``, ``atpg/``, ``scripts/spare_reach.py``, ``scripts/spare_map.py``, ``scripts/no_load.py``, ``scripts/version_variant.py``, ``scripts/change_marks.py``, ``scripts/marks_picture.tcl``, ``tests/scan_patterns_tb.v``, ``tests/cases/spares``, ``tests/cases/atpg``, ``tests/cases/replay``, ``signoff/tdp_c80.toml``, ``signoff/tdp_c83.toml``, ``signoff/tdp_c90.toml``, ``views/rc80``, ``views/rc83`` and ``views/rc90``.

With them the 83.3 MHz, 90 MHz and revision B rounds give their DEFs and GDS byte for byte. Because the 90 MHz revision's view folder gained the per-corner SDC, its ``--release`` run was made again at 759af65 (``runs/release_1_3_signoff.txt``). ``make signoff`` now also builds revision C, runs its own checks, patterns and replay, and its three sign-off runs. That whole run was not timed either. From its parts as measured for this release (revision C's round in about 7 minutes, its three view sets in about 15, its proofs, patterns, replay and cases in about 30, its three sign-off runs two at a time in about 75 to 90), it is expected to take about 5.5 to 7 hours on 15 cores.

Release 1.4
-----------

Release 1.4 (commit 243ec43) adds revision D at three speed grades, not signed off (``runs/revd_change.rst``). Release 1.5 withdraws it. These files changed from release 1.3:

* ``flow/eco_splice.py``, with an option to append branches, which the released rounds don't set.
* ``scripts/check_eco.py``, with sink entries and held cells, which the released lists and calls don't use. Revision C's check and cases give the same output.
* ``scripts/changed_points.py``, ``scripts/spare_map.py`` and ``scripts/spare_reach.py``, with new options.
* The pattern generator and replay: ``atpg/``, ``flow/atpg.mk`` and ``flow/replay.mk``. Revision C's pattern set comes out byte for byte.
* ``flow/views.mk``, with revision D's view sets, and ``Makefile`` and ``signoff/pending``.
* Revision D's own files: ``flow/revd.mk``, ``flow/revd_spares.mk``, ``flow/eco_metal.tcl``, ``flow/eco_cut.py``, ``flow/eco_metal_route.tcl``, ``flow/masks.mk``, ``flow/clock_sinks.mk``, ``eco/revd/``, ``scripts/mask_diff.py``, ``scripts/clock_sinks.py``, ``scripts/clock_sinks.tcl``, ``scripts/revd_picture.tcl``, ``tests/cases/ecod``, ``tests/cases/masks``, ``tests/cases/clock_sinks``, ``tests/cases/spares/revd``, the new ``tests/cases/atpg`` and ``tests/cases/replay`` cases, ``signoff/tdp_d80.toml``, ``signoff/tdp_d83.toml``, ``signoff/tdp_d90.toml``, ``views/rd80``, ``views/rd83`` and ``views/rd90``.

Run 07, a clean checkout of commit e98a7e2 with an empty build folder, rebuilt revision D with all that it starts from (``make signoff-revision``) in 100 minutes on 15 cores. Every layout came out byte for byte as recorded, every own check passed, and its three sign-off runs gave the recorded figures, with electrical failing at the recorded pins (``runs/revd_change.rst``, section Run 07). One of them was stopped for memory and run again by hand, and without the stop the target takes about 2 hours. From run 07 and the measured parts of release 1.3, a whole ``make signoff``, which then also ran ``make revd-signoff``, is expected to take about 6.5 to 8.5 hours on 15 cores. It was not run as a whole.

Release 1.4.1
-------------

Release 1.4.1 (commit 25c1889) ships the same layouts. Outside documents and run records, only the ``[frozen]`` reason of ``signoff/tdp_d80.toml``, ``signoff/tdp_d83.toml`` and ``signoff/tdp_d90.toml`` changed. Revision D's ``--record`` runs were made again with it and gave the same figures (``runs/revd_signoff.txt``). Its fifth attempt, which was not kept, stands as ``runs/revd_attempt5.patch``.

Release 1.4.2
-------------

Release 1.4.2 (commit 925d379) ships the same layouts. These files changed from release 1.4.1:

* ``flow/stream.py``. A cell without layout now ends the stream with status 1, where KLayout's batch mode had ended it with status 0 and no GDS.
* ``flow/layout.mk``, ``flow/eco.mk``, ``flow/revc.mk`` and ``flow/revd.mk``, with the GDS stream and the path classes of a judging run as one make function each, ``make stream-cases``, and ``make revd-layer-capacitance`` with its case.
* ``flow/eco_route.tcl`` and ``flow/eco_metal_route.tcl`` with the new ``flow/eco_session.tcl``, and ``flow/eco_cut.py`` and ``flow/eco_splice.py`` with the new ``flow/def_sections.py``.
* The new ``scripts/layer_capacitance.py`` and ``tests/cases/stream``.
* ``Makefile``, in which ``make ci`` now runs ``make stream-cases``, and ``tools/README.rst``.

With them every ECO round (83.3 MHz, 90 MHz and revisions B, C and D) ran again and gave its DEF, netlist and GDS byte for byte, and every released GDS streams byte for byte (run r08 in ``runs/runs.rst``). No file that a sign-off configuration names changed, so no sign-off run was made again.

Release 1.5
-----------

Release 1.5 (commit 2fffbc3) adds revision E at three speed grades with its stuck-at patterns and withdraws revision D (``runs/reve_change.rst``). After release 1.4.2, the new ``scripts/clock_candidates.py`` and a change to ``flow/revd.mk`` added ``make revd-clock-candidates``, a report, with its case, and no layout, view or sign-off file changed. The other files that changed up to release 1.5 are these:

* The ECO scripts: ``flow/eco.mk``, ``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_session.tcl``, ``flow/eco_metal_route.tcl`` and ``flow/common.tcl``, and the new ``flow/eco_edits.tcl`` with the edit scripts ``eco/revb/border_ring.tcl`` and ``eco/revc/tapeout_base.tcl`` and the placer ``eco/revc/spare_places.py`` that now share it, and the round files ``eco/revb/round1.mk`` and ``eco/revc/round1.mk``.
* ``flow/revc.mk`` and ``flow/revd.mk``, with one rule for the path classes of a speed grade, ``make revd-checks`` and ``make signoff-revision`` for revision E.
* ``scripts/path_classes.tcl`` and ``scripts/mask_diff.py``.
* ``scripts/check_eco.py`` and ``scripts/scan_chains.py``, for chain insertions.
* ``scripts/spare_map.py``, ``scripts/spare_reach.py`` and ``atpg/``, for the stitched state of a spare flip-flop.
* ``scripts/revd_picture.tcl``, now ``scripts/change_picture.tcl``.
* ``flow/views.mk`` and ``Makefile``.
* Revision E's own files: ``flow/reve.mk``, ``flow/reve_spares.mk``, ``eco/reve/``, ``scripts/net_slews.tcl``, ``scripts/chain_links.tcl``, ``tests/cases/ecoe``, ``tests/cases/spares/reve``, the new ``tests/cases/atpg`` cases, ``signoff/tdp_e80.toml``, ``signoff/tdp_e83.toml``, ``signoff/tdp_e90.toml``, ``views/re80``, ``views/re83`` and ``views/re90``.

With them the 83.3 MHz, 90 MHz and revision B, C and D rounds, run again in folders of their own, give their DEF and GDS byte for byte, and revision E's round gives its recorded DEF and GDS again.

.. list-table::
   :header-rows: 1

   * - Round
     - DEF SHA-256
     - GDS SHA-256
   * - 83.3 MHz
     - ``3c58e101...``
     - ``f53e56fb...``
   * - 90 MHz
     - ``b6f6c16b...``
     - ``5400c3ce...``
   * - Revision B
     - ``55ec6996...``
     - ``947de822...``
   * - Revision C
     - ``f915b7d5...``
     - ``2c5cf766...``
   * - Revision D
     - ``d26947d6...``
     - ``6d60a7ad...``

None of the files that the configurations of revisions A, B, C and D name changed, so no sign-off run of theirs was made again. Run 09, ``make signoff-revision`` for revision E from a clean checkout of commit 7c94ad2 with an empty build folder, rebuilt every layout byte for byte and gave SIGNOFF PASS in all three ``--release`` runs in 325 minutes on 15 cores (``runs/reve_change.rst``, section Run 09). After run 09, ``flow/reve.mk`` makes revision C's judging run for ``make reve-clock-sinks`` where it is missing, and ``tools/`` gained the closing lines of the proofs against revision C. No layout, view or sign-off file changed.

After release 1.5
-----------------

These changes are on the way to release 1.6 and are not released. Outside documents and run records the following files changed or came in.

* The compact derivative's own files: ``flow/tdps.mk``, ``flow/tdps/`` (settings, the macro, pin, place, trunk stages and the spare placer), ``flow/tdps_checks.mk``, ``flow/tdps_pictures.mk``, ``eco/tdps/``, ``signoff/tdps.limits.toml`` (locked), ``signoff/tdps_80.toml``, ``tdps_83.toml``, ``tdps_90.toml``, ``scripts/congestion_picture.py``, ``scripts/unit_picture.py``, ``scripts/layout_drawing.py`` and ``tests/cases/floorplan_tdps``.
* ``scripts/check_floorplan.py``, which takes the derivative's settings and arrangement. With the released settings its output on run 04's placed DEF and on the released cases is the same as before.
* ``Makefile``, ``flow/eco.mk`` and ``flow/revd.mk``: ``make signoff`` in parts, the comparisons of every recorded DEF and GDS, stamps written through a temporary file of the shell's own, revision D's sign-off runs in a target of their own, the head-RTL revisions' proof with a simple assignment of its RTL, the derivative as an ECO revision, and ``make ci`` with ``make tdps-ci``.
* Revision E's fourth proof against revision C: ``flow/reve.mk``, ``scripts/changed_points.py``, ``tools/equiv.tcl``, and ``signoff/pending`` without its row.
* ``scripts/change_picture.tcl``, whose labels no longer overlap, with revisions D's and E's change pictures made again.
* ``tools/tools.mk`` (the tree builder option of the derivative's trunk stage) and ``tools/README.rst``.

No file that a configuration of revisions A to E names changed. The ECO rounds read ``scripts/check_floorplan.py`` in their stamps, so they run again on their next build, and their DEF and GDS are compared with the recorded ones by ``make signoff-rebuild``, which was not run from a clean checkout yet.
