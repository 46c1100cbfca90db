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

Every run below is of flow run C1, whose final DEF (md5 443e79c5) each clean
build made again exactly. ``make signoff`` builds and signs off releases 1.0,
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
=====  ===========  ===========================================================

Between S13 and S14 a third build of the hand-off views, on S13's build with
the mended script, passed ``rebuilt`` (14 of 14 items), and two builds in
the working tree gave equal constraint files.

2 What ``make signoff`` left failing
====================================

``make signoff`` ends with a failure whenever one of its steps fails. In
S14 the failing step is ``make compact-whole-route``, the global route of
C1's final layout made again in whole, which leaves four gcell edges one
track over capacity: the open item ``compact_global_route_overflow`` of
``signoff/pending`` (``runs/compact_01_floorplan.rst``). The abstract check
of the views (``make compact-handoff-check``) is not part of ``make
signoff``; its one miss is the open item ``compact_handoff_check``
(``runs/excerpts/compact/handoff_check.txt``).
