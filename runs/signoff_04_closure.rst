..
   =============================================================================
   signoff_04_closure.rst
   Clean rebuilds before and after the closure work, and the release run
   =============================================================================

=============================================
Sign-off S04 to S07: clean rebuilds, release
=============================================

1 Runs
======

Each run below started from a clean clone of the repository with an empty
build folder and an empty HOME, and ran ``make signoff``: synthesis, the
layout flow to the merged GDS on eight threads, equivalence of the final
netlist, the project's own checks and the whole sign-off command. The clones
stood where no locked copy of the limits was beside them, so each run's
``lock`` check had nothing to compare. ``signoff lock`` passed in the
working tree against the same limits file.

======  =======  ============================================  ==================
Run     Commit   What changed before it                        Verdict
======  =======  ============================================  ==================
S04     09d38d6  the locked limits with the frozen outline     SIGNOFF PASS,
                 and the cell ceiling of 76,000                recorded
S05     bf53930  the closure work of                           SIGNOFF FAIL: only
                 ``runs/backend_06_closure.rst``               ``record``
S06     691dbf7  the hand-off views of B16 compared, the       SIGNOFF PASS,
                 pending list emptied                          recorded
======  =======  ============================================  ==================

S04 took 41 minutes and rebuilt the layout of S03 with the same figures
(setup +36.4 ps, hold +13.1 ps, power 82.74 mW). S05 built flow run B16 and
failed only its ``record`` check: its cell area, power and wire length moved
more than 2% from S04's record, as the closure work meant them to. S06 ran
with ``--record`` and rebuilt B16 exactly: its DEF and netlist have the
SHA-256 of S05's (DEF ``f83c2f2f...``), and it gave the same figures. Its
``rebuilt`` check found the 14 committed hand-off views equal to those that
the run built; after the run, ``git status`` in the clone showed every
committed text view unchanged but the manifest, which carries the GDS digest
of the run. The report's lines are kept in ``runs/excerpts/signoff_04.txt``
and ``runs/excerpts/signoff_06.txt``.

2 Figures
=========

The main figures of the two recorded runs are compared below.

==================================  ==============  ==============
Figure                              S04             S06
==================================  ==============  ==============
synthesized cells                   37,458          36,995
placed cells                        54,600          43,109
standard-cell area (um2)            7,684.5         6,715.0
wire length (um)                    492,913         437,856
setup, SS, func (ps)                +36.4           +41.0
hold, FF, func / scan (ps)          +15.2 / +13.1   +4.7 / +4.7
setup, SS, scan (ps)                +4,522          +4,464
power, TT, workload (mW)            82.74           80.45
clock tree power (mW)               2.90            2.79
static IR drop, worst rail          0.93%           0.83%
line / branch coverage              99.8% / 99.8%   99.8% / 99.8%
checks passed                       27              28
==================================  ==============  ==============

The own checks of S06's ``make signoff`` on B16 all passed: bus report (8
buses at SS and FF, at most 98.5 ps of delay and 24.5 ps of spread), clock
report (core_clk skew 51.8 ps and insertion 308.5 ps at SS), scan shift (16
chains, 1,024 bits each), the unknown-value check on the RTL and the final
netlist, the buffer crossing test, the clock-gating report (72.6% gated, five
groups listed) and the SLVT share (6.01%). The final netlist was proved equal
to the RTL with ``scan_en`` held at 0. Their excerpts are in
``runs/excerpts``.

3 Release run
=============

After S06 the same clone was brought to commit ``db34b8f``, which added the
testbench's R16 and W1C runs, the proofs of two surviving mutants, the
hand-off scripts' change and documents, and no input of the layout. ``make
handoff`` built the hand-off views again, and ``signoff run
signoff/leery_cata.toml --release`` (S07) passed: 29 checks, the views equal
to the committed ones and every figure within 2% of S06's record
(``runs/excerpts/signoff_07_release.txt``). It judged the same DEF as S05 and
S06.

4 Not checked
=============

The hold slack at FF fell from +13.1 ps to +4.7 ps: the flow's general hold
margin is 8 ps where it was 20 ps, and sign-off still finds every end met.
The clean clones could not run the ``lock`` check, as stated above.
