..
   ==========================================================================
   fast_03_signoff.rst
   Sign-off runs of release 3.0
   ==========================================================================

==============================
Release 3.0: sign-off runs
==============================

1 Runs
======

Run S29 is of flow run F1 and S30 onward of flow run F4 (DEF md5
1c202724), the layout of release 3.0. Each ran
``signoff run signoff/leery_cata_fast.toml`` in the working tree; the
excerpts hold the sign-off command's summary lines.

=====  ===========  ===========================================================
Run    Commit       Result
=====  ===========  ===========================================================
S29    ``7e3c957``  F1, first whole sign-off of 3.0: 24 checks passed;
       and working  ``bench``, ``gatesim``, ``coverage`` and ``mutants``
       tree         failed on the ``stalls`` run, ``rebuilt`` and ``record``
                    had no views and no row; +3.4 ps setup, +2.4 ps hold
                    (``runs/excerpts/fast/signoff_29_f1.txt``)
S30    ``23831a5``  F4 with its settings in the working tree, the same 24
       and working  checks passed and the same six failed; +24.5 ps setup,
       tree         +9.3 ps hold; its power excerpt feeds the views' headers
                    (``runs/excerpts/fast/signoff_30_f4.txt``)
S31    ``afc62ac``  ``--record`` after the views were built from S30 and
                    their abstract check passed: SIGNOFF OPEN, 25 checks
                    passed, ``rebuilt`` 14 of 14, the testbench groups open
                    as listed in ``signoff/pending``, and ``record`` wrote
                    3.0's rows to ``runs/signoff.csv``
                    (``runs/excerpts/fast/signoff_31_f4.txt``)
S32    ``b27a5f5``  clean checkout, ``make signoff SIGNOFF_FLAGS=--record``,
                    84 minutes: every final DEF unchanged (B16, E2, C43, F4),
                    SIGNOFF PASS for 1.0 (29 checks), 1.1 (30) and 2.0 (29),
                    SIGNOFF OPEN for 3.0 (25 passed, the four testbench
                    groups open), every figure, record row and excerpt
                    unchanged, ``make signoff`` exit 0
                    (``runs/excerpts/fast/signoff_32.txt`` and the
                    ``signoff_32.txt`` of each release)
S33    ``b27a5f5``  ``signoff run signoff/leery_cata_fast.toml --release`` on
                    the build of S32: SIGNOFF FAIL on ``bench``, ``gatesim``,
                    ``coverage`` and ``mutants`` alone, 26 checks passed,
                    ``record`` 16 of 16
                    (``runs/excerpts/fast/signoff_33_release.txt``)
S34    ``e3a0853``  the testbench patch with the marker-close prediction, on
       working      the build of F4: ``bench`` 20 of 20, ``gatesim`` 24 of
       tree         24, ``coverage`` 3 of 3 and ``mutants`` 2 of 2 passed,
                    29 checks in all; only ``record`` failed, because the
                    three new figures of closes had no row yet
                    (``runs/excerpts/fast/signoff_34_f4.txt``)
S35    ``e3a0853``  the same with ``--record``: SIGNOFF PASS, 29 checks,
       working      ``record`` wrote the three rows of closes (seen 2,
       tree         certain 2, uncertain 0) beside the unchanged rows of 3.0
                    (``runs/excerpts/fast/signoff_35_f4.txt``)
S36    ``f5f2334``  clean checkout, empty build folder, ``make signoff
                    SIGNOFF_FLAGS=--record``, 78 minutes: every final DEF
                    unchanged (B16, E2, C43, F4 md5 1c202724), SIGNOFF PASS
                    for 1.0 (29 checks), 1.1 (30), 2.0 (29) and 3.0 (29),
                    every figure, record row and excerpt unchanged, ``make
                    signoff`` exit 0 (``runs/excerpts/fast/signoff_36.txt``
                    and the ``signoff_36.txt`` of each release)
S37    ``f5f2334``  ``signoff run signoff/leery_cata_fast.toml --release`` on
                    the build of S36: SIGNOFF PASS with 30 checks, ``record``
                    19 of 19 against the rows of S35
                    (``runs/excerpts/fast/signoff_37_release.txt``)
=====  ===========  ===========================================================

2 Open items
============

Every check that S31 to S33 left open failed on one run, ``stalls`` of the
locked testbench at 0.8138 ns (``runs/fast_01_bench.rst``, section 4), and
was listed under its own row in ``signoff/pending``: ``bench`` on that run,
``gatesim`` on that run in both netlists, ``coverage`` and ``mutants``,
which measure only on runs that pass. The grade's testbench patch now
predicts the marker-close case that the run meets (section 8 of that
record), the four rows are gone, and S34 passed all four checks on the
unchanged layout. The layout, timing, logic, power, IR and view checks
passed in every run, with the same figures.
