..
   ==========================================================================
   compact_02_signoff.rst
   Sign-off runs of release 2.0
   ==========================================================================

==============================
Release 2.0: sign-off runs
==============================

1 Runs
======

Runs S12 to S17 are of flow run C1, whose final DEF (md5 443e79c5) each
clean build made again exactly; S18 to S22 are of flow run C9 (DEF md5
e7669f2f), the layout of release 2.0 from S19, S23 of flow run C39 (md5
cc143203), and S24 onward of flow run C43, the layout of release 2.0
since S24. ``make signoff`` builds and signs off releases 1.0,
1.1 and 2.0 in turn; the excerpts hold the sign-off command's summary lines.

=====  ===========  ===========================================================
Run    Commit       Result
=====  ===========  ===========================================================
S12    ``753ce09``  first whole sign-off of C1, before the hand-off views were
                    committed: 28 checks passed, ``rebuilt`` and ``record``
                    failed (``runs/excerpts/compact/signoff_12.txt``)
S13    ``2976ac5``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``:
                    SIGNOFF PASS for 1.0 (29 checks) and 1.1 (30); for 2.0
                    ``rebuilt`` failed on the six hand-off constraint files,
                    which sign-off's timer had stamped with the date and
                    whose macro derate lines it orders anew in each run, and
                    the floorplan check of ``signoff-compact`` found no
                    ``build/compact`` folder in a clean build
                    (``runs/excerpts/compact/signoff_13.txt``)
S14    ``74425a7``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``,
                    after both were mended (``8e06e4c``, ``74425a7``): C1's
                    DEF unchanged, SIGNOFF PASS for 1.0 (29 checks), 1.1 (30)
                    and 2.0 (29; ``record`` wrote the rows of 2.0 to
                    ``runs/signoff.csv``), with the figures of 1.0 and 1.1
                    unchanged (``runs/excerpts/compact/signoff_14.txt``,
                    ``runs/excerpts/eco1/signoff_14.txt``,
                    ``runs/excerpts/signoff_14.txt``)
S15    ``74425a7``  ``signoff run signoff/leery_cata_compact.toml --release``
                    on the build of S14: SIGNOFF PASS, 30 checks, ``record``
                    compared with the rows of S14
                    (``runs/excerpts/compact/signoff_15_release.txt``)
S16    ``72061a5``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``,
                    with the scan models that leave ``scan_en`` free
                    (section 3): C1's DEF unchanged, SIGNOFF PASS for 1.0
                    (29 checks), 1.1 (30) and 2.0 (29), ``rebuilt`` 14 of 14
                    in each, the abstract check passed in
                    ``signoff-compact``, and every figure and record row equal
                    to S14's (``runs/excerpts/compact/signoff_16.txt``,
                    ``runs/excerpts/eco1/signoff_16.txt``,
                    ``runs/excerpts/signoff_16.txt``)
S17    ``72061a5``  ``signoff run signoff/leery_cata_compact.toml --release``
                    on the build of S16: SIGNOFF PASS, 30 checks, ``record``
                    compared with the rows of S16
                    (``runs/excerpts/compact/signoff_17_release.txt``)
S18    ``16f9228``  ``signoff run signoff/leery_cata_compact.toml`` on layout
                    C9 in the working tree (``make compact-layout
                    MIRRORED_BUFFERS="1 2 3" KEEP_SCAN_MUXES=1`` with the
                    compact stage results taken out first, since the stage
                    rules do not follow settings given on the command
                    line; the same DEF as the trial): SIGNOFF
                    PASS, 30 checks, setup +30.1 ps at SS, hold +5.5 ps at
                    FF; the hand-off views in the build were still C1's, so
                    ``rebuilt`` compared C1's views and says nothing of C9's
                    (``runs/excerpts/compact/signoff_18_c9.txt``)
S19    working      ``make signoff-compact`` with C9's settings in
       tree after   ``flow/compact/config.mk``: C9's DEF unchanged
       ``0ccefde``  (e7669f2f), floorplan check, equivalence, scan, bus and
                    clock checks passed, whole route 2 edges; the packaging
                    of the views stopped on C1's power figures, as it must,
                    so ``rebuilt`` compared C1's packaged views again;
                    SIGNOFF PASS, 30 checks, setup +30.1 ps at SS, hold
                    +5.5 ps at FF, 468.5 mm of wire, 80.96 mW, IR drop
                    0.93%; its power figures feed C9's views
                    (``runs/excerpts/compact/signoff_19_c9.txt``,
                    ``runs/excerpts/compact/signoff_power.json``)
S20    working      ``signoff run signoff/leery_cata_compact.toml`` after
       tree after   ``make compact-handoff-update`` and ``make
       ``0ccefde``  compact-handoff-check`` on C9 (abstract check passed,
                    within 2.89 ps setup and 2.69 ps hold): SIGNOFF PASS, 30
                    checks, ``rebuilt`` 14 of 14 on C9's views, figures
                    equal to S19's (``runs/excerpts/compact/signoff_20_c9.txt``)
S21    ``3c4db65``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``:
                    C9's DEF unchanged (e7669f2f), SIGNOFF PASS for 1.0 (29
                    checks), 1.1 (30) and 2.0 (29; ``record`` wrote 2.0's
                    new rows to ``runs/signoff.csv``), figures of 1.0 and
                    1.1 unchanged, 2.0's equal to S19's; every excerpt that
                    the clean build's own checks wrote equalled the
                    committed one; ``make signoff`` failed only in
                    ``compact-whole-route`` (2 edges)
                    (``runs/excerpts/compact/signoff_21.txt``,
                    ``runs/excerpts/eco1/signoff_21.txt``,
                    ``runs/excerpts/signoff_21.txt``)
S22    ``3c4db65``  ``signoff run signoff/leery_cata_compact.toml --release``
                    on the build of S21: SIGNOFF PASS, 30 checks, ``record``
                    compared with the rows of S21
                    (``runs/excerpts/compact/signoff_22_release.txt``)
S23    working      ``make signoff-compact`` with C39's settings in
       tree after   ``flow/compact/config.mk``: C39's DEF equal to the
       ``e380e3d``  trial's (cc143203), floorplan check, equivalence, scan,
                    bus, clock and gating checks passed, whole route with no
                    overflow; the packaging of the views stopped on C9's
                    power figures, as it must; 29 checks passed, ``record``
                    failed on the wire length (452.8 mm against C9's
                    468.5 mm, outside the recorded tolerance), setup
                    +23.8 ps at SS, hold +2.6 ps at FF, 80.74 mW, IR drop
                    1.25%; after ``make compact-handoff-update`` the
                    abstract check failed at ``ref_time[13]`` (flow run C43
                    answers it, ``runs/compact_01_floorplan.rst``)
                    (``runs/excerpts/compact/signoff_23_c39.txt``)
S24    working      ``make signoff-compact`` with C43's settings: C43's DEF
       tree after   equal to the trial's (0af9fcf7), floorplan check,
       ``e380e3d``  equivalence, scan, bus, clock, gating and hold checks
                    passed, whole route with no overflow; the packaging of
                    the views stopped on C39's power figures, as it must;
                    29 checks passed, ``record`` failed on the wire length
                    (453.4 mm against C9's 468.5 mm); setup +23.6 ps at SS,
                    hold +4.4 ps at FF in both modes, scan setup +4,368 ps,
                    80.73 mW, IR drop 1.25% (8.75 mV); its power figures
                    feed C43's views
                    (``runs/excerpts/compact/signoff_24_c43.txt``,
                    ``runs/excerpts/compact/signoff_power.json``)
S25    working      ``signoff run signoff/leery_cata_compact.toml --record``
       tree after   after ``make compact-handoff-update`` and ``make
       ``e380e3d``  compact-handoff-check`` on C43 (abstract check passed,
                    within 2.99 ps setup and 1.52 ps hold): SIGNOFF PASS, 29
                    checks, ``rebuilt`` 14 of 14 on C43's views, ``record``
                    wrote 2.0's 14 rows to ``runs/signoff.csv``, figures
                    equal to S24's (``runs/excerpts/compact/signoff_25_c43.txt``)
S26    ``54d7993``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``,
                    67 minutes: C43's DEF unchanged (0af9fcf7), SIGNOFF PASS
                    for 1.0 (29 checks), 1.1 (30) and 2.0 (29); every figure
                    and record row equal to the committed ones (1.0's and
                    1.1's to S21's, 2.0's to S25's), every excerpt that the
                    clean build's own checks wrote equal to the committed
                    one, and ``make signoff`` ended with no failure
                    (``runs/excerpts/compact/signoff_26.txt``,
                    ``runs/excerpts/eco1/signoff_26.txt``,
                    ``runs/excerpts/signoff_26.txt``)
S27    ``54d7993``  ``signoff run signoff/leery_cata_compact.toml --release``
                    on the build of S26: SIGNOFF PASS, 30 checks, ``record``
                    compared with the rows of S25
                    (``runs/excerpts/compact/signoff_27_release.txt``)
S28    working      ``signoff run signoff/leery_cata_compact.toml`` on the
       tree after   working tree's C43 build during the review of release
       ``7e3c957``  2.0, started by a dry run of ``make signoff-compact``:
                    SIGNOFF PASS, 30 checks, S24's figures
                    (``runs/compact_03_review.rst``)
S32    ``b27a5f5``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
                    with the compact flow's trial settings removed and its
                    targets made from the variant template: C43's DEF
                    unchanged, SIGNOFF PASS for 2.0 (29 checks) with every
                    figure and record row unchanged
                    (``runs/excerpts/compact/signoff_32.txt``)
=====  ===========  ===========================================================

A first clean recorded run of commit ``3c4db65`` was stopped 40 minutes
in, while release 1.1 was being signed off, and is not counted: a mistaken
command of this session had replaced the machine's ``/dev/null`` with a
link to a folder for about a minute, and the sign-off command's tools could
not start in that time (``mutants``, ``rtl``, ``gatesim``, ``power``,
``ir``, ``drc`` and ``routing`` of 1.1 ended in errors). Release 1.0 had passed in it with 29 checks. ``/dev/null`` was
made again as the character device, and the clean run was started afresh.

Between S13 and S14 a third build of the hand-off views, on S13's build with
the mended script, passed ``rebuilt`` (14 of 14 items), and two builds in
the working tree gave equal constraint files.

2 What ``make signoff`` left failing
====================================

``make signoff`` ends with a failure whenever one of its steps fails. In
S14, S16 and S21 the failing step was ``make compact-whole-route``, the global route of
C1's final layout made again in whole, which left four gcell edges one
track over capacity (two on C9, S19 to S22): the open item ``compact_global_route_overflow`` of
``signoff/pending`` (``runs/compact_01_floorplan.rst``). On C43 (S24
onward) that route ends with no overflow, the item is closed, and in S26
``make signoff`` ended with no failure. The abstract check
of the views (``make compact-handoff-check``) was not part of ``make
signoff`` in S14; its one miss there was the item ``compact_handoff_check``,
closed as section 3 tells, and the check now runs in ``make
signoff-compact``, where it passed in S16.

3 The scan models' hold check at ``s_axi_bready``
=================================================

On the views of S14 the abstract check failed at one port: the scan model
at SS gave ``s_axi_bready`` a hold slack of 86.55 ps, the flat netlist
92.45 ps (-5.90 ps against the bound of 5 ps), and at FF -2.72 ps. Both
time one path, through four gates and a hold buffer to
``u_axil_regs.write_response``; with that buffer's arcs disabled in a
scratch session the model had no hold check at the port at all. On that
path two gates take a constant from ``test_mode`` in scan mode, and the
flat netlist's delay through them is up to 4.5 ps longer than in function
mode.

``make compact-model-probe`` (``scripts/model_probe.tcl``) times the flat
hand-off netlist at SS under the scan constraints less
``set_driving_cell``, with the test ports' case values varied, writes the
model in the same session and prints, for each edge of the port, the hold
constraint that the flat netlist implies beside the model's table entry at
zero transition, which is the same figure. On the views of S14 (ps):

====================================  ==========  ===========  ==========  ===========
Case values                           rise flat   rise model   fall flat   fall model
====================================  ==========  ===========  ==========  ===========
constraints' own (both at 1)          132.94      138.91       119.06      125.26
``scan_en`` 0, ``test_mode`` 1        132.94      132.94       119.06      119.06
``scan_en`` 1, ``test_mode`` 0        137.45      137.45       121.28      121.28
both at 0                             137.45      137.45       121.28      121.28
``scan_en`` 1, ``test_mode`` free     137.45      144.56       121.28      139.99
``scan_en`` free, ``test_mode`` 1     132.94      132.94       119.06      119.06
====================================  ==========  ===========  ==========  ===========

The model writer departs from the flat figure only with ``scan_en`` held
at 1 and ``test_mode`` not held at 0: by 6.0 ps (rise) and 6.2 ps (fall)
with both at 1, and by 7.1 and 18.7 ps with ``test_mode`` free. In scratch
sessions, holding only the register's own SE pin at 1, with the port free,
did not bring the difference, and holding that pin at 0, or moving the
port's case value to the pin behind the port, did not take it away. Where
in the writer it arises was not found. With ``scan_en`` free the model gives
the flat figure of the constraints' own cases.

The scan models of release 2.0 are therefore written with the case value
on ``scan_en`` left out of the model's constraints
(``HANDOFF_MODEL_FREE_scan`` in ``flow/compact/compact.mk``, read by
``scripts/handoff_views.tcl``; each model's header says so). The model then
carries ``scan_en``'s own checks, and the top holds the port at 1 in shift
as the hand-off constraints do. The constraints, the function models and
the views of releases 1.0 and 1.1 are unchanged. On the renewed views the
abstract check passed (``runs/excerpts/compact/handoff_check.txt``): every
port of both modes at SS and FF is within 1.55 ps in setup and 1.29 ps in
hold of the flat netlist, and the hand-off constraints within 0.01 ps of
the project's. The probe was seen failing on a port without an input delay.
