Tree trunk sizing
=================

A trial on commit ``d9fa5ce`` (``a91adb2`` on its own branch), built from
synthesis to GDS in a build folder of its own (``make gds THREADS=8``, then
``make clock-tree``), against the layout of release 1.1 (``signoff_1_1``,
commit ``cae7d90``).

Cause
-----

On the release 1.1 layout the tx tree came about 7 ps later than on the 1.0
layout in every mode, and in shift it missed the 335 ps aim by 2.0 ps. We
walked the tree from the tx controller's output level by level, in func at
SS, on both final layouts. Latest arrival at each level's buffer outputs:

=====  ==========================  ==========================
level  1.0 (``ea2c2ad``)           1.1 (``cae7d90``)
=====  ==========================  ==========================
root   53.2 ps                     56.2 ps
1      78.3 ps, BUFx8              81.1 ps, BUFx8
2      105.7 ps, BUFx16f           114.7 ps, BUFx8
3      135.5 to 135.8 ps           144.4 to 146.8 ps
4      159.2 to 171.3 ps           177.6 to 183.3 ps
=====  ==========================  ==========================

The second level drives the same 40 um net into two BUFx16f in both
layouts. The builder sized it a BUFx8 on the placement with the spare cells,
and that stage alone takes 9 ps more.

Fix
---

``flow/cts_finish.tcl`` swaps every buffer of the top three levels below the
tx and obs controllers to BUFx16f after the tree is built, ahead of timing
repair and detailed placement. On this layout it swapped two cells, the first
and second levels of the tx tree.

Result
------

=======================================  ============  ============
figure, derated, SS                      ``cae7d90``   ``d9fa5ce``
=======================================  ============  ============
tx insertion, shift                      337.0 ps      328.4 ps
tx insertion, func and capture           318.7 ps      308.0 ps
obs insertion, shift                     245.3 ps      245.8 ps
tx skew, shift                           47.2 ps       48.9 ps
flow's final report, setup worst         +18.9 ps      +14.5 ps
flow's final report, hold violations     0             0
=======================================  ============  ============

Every tree passed the own check in every mode at SS and FF, and met the
aim of 335 ps and 60 ps.

Not run on the trial: the sign-off command. The change would move the layout
that release 1.1 signed off, so ``d9fa5ce`` was reverted at once and the
change waited for a whole sign-off run.

Sign-off
--------

The same change, on top of the hand-off corrections made after release 1.1,
is commit ``7e7fe36``. ``make signoff`` on it from a fresh clone with an empty
build folder (run ``signoff_1_2``, ``runs/signoff_1_2.rst``) swapped the same
two cells and gave the same clock tree figures as the trial, to 0.1 ps, and
the same +14.5 ps in the flow's final report.
