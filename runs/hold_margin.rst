Hold buffers and the repair margin
==================================

The frozen layout carried 22,858 hold buffers in ``signoff_frozen`` and
24,462 in its rebuild on this machine (commit ``5e9445f``), 16% of the
149,126 placed cells, and sign-off then read +21.3 ps of hold slack at FF.
The flow repaired hold with 25 ps in hand, set when sign-off had read hold
up to 17 ps worse than the flow at FF on paths between two trees in shift.

Where the buffers sat
---------------------

``scripts/hold_buffer_classes.py`` follows each chain of hold buffers in the
final DEF back to its driver and on to its loads, and names the clock tree
of each register by walking its clock pin back to a controller. On the
rebuilt frozen layout:

============================================  ========
class                                         buffers
============================================  ========
shift link (QN to SI), inside the tx tree     17,172
shift link, inside the obs tree               1,269
shift link, inside the pclk tree              5
shift link and functional load on one net     1,243
shift link from another tree or a latch       127
functional, into a macro pin                  2,381
functional, into a register                   2,250
ports                                         15
total                                         24,462
============================================  ========

Functional paths whose clock walk did not reach a controller within the
script's limit (the macros' own clock pins among them) are counted as
functional without a tree; the split by tree of those rows is not
reliable and is left out here.

Nearly all buffers sat on shift links inside one tree. The stitch already
keeps those links short, and 27,132 of the 27,267 shift endpoints timed at
FF have their launching and capturing flops under one leaf buffer of the
tree (the same script family, ``scripts/hold_compare.py``), so the chain
order is not the cause. A flop-to-flop link under one leaf has a few ps of
natural hold slack at FF; with 8 ps of uncertainty and 25 ps of margin on
top, nearly every one of them took a buffer.

Flow against sign-off at FF
---------------------------

``scripts/hold_compare.tcl`` times the final layout as the flow does, with
both corners in one session, the flow's constraints and its own parasitics,
and writes the hold slack of every endpoint at the fast corner.
``scripts/hold_compare.py`` pairs each shift-mode endpoint (scan_clk) with
the same endpoint in sign-off's shift mode at FF (its ``sta.tsv``) and
reports sign-off minus flow:

===================================  ======  =======  ========  =======
class                                paths   mean ps  worst ps  best ps
===================================  ======  =======  ========  =======
functional into a macro              80      -1.0     -5.2      3.8
functional into a register           26,495  -0.4     -9.2      54.0
shift link, same leaf buffer         27,132  -0.6     -7.6      29.6
shift link, other leaf buffer        135     -0.7     -4.1      0.5
===================================  ======  =======  ========  =======

No class of path reads worse in sign-off than in the flow by more than 1 ps
on average, and no endpoint by more than 9.2 ps. The 17 ps between trees
was read on an earlier layout, before the scan_clk feeds were wired by hand
(``runs/scan_feed.rst``); it no longer shows, and we did not go back to find
which change removed it. The margin therefore goes on no
class of its own: it becomes 10 ps on every path, which covers the worst
single endpoint.

Before and after
----------------

``HOLD_SLACK_MARGIN`` 25 to 10 (commit ``d3515f5``, first routed on
``1aeda9f``, then on ``7751043`` with the other changes of this round). Hold
and setup are sign-off's worst figures in each mode (``signoff run --only
slack``, own output folders):

=======================  ====================  ====================
figure                   ``5e9445f``, 25 ps    ``7751043``, 10 ps
=======================  ====================  ====================
hold buffers             24,462                6,356
placed cells (no fill)   149,126               132,372
hold, func FF            +21.3 ps              +8.0 ps
hold, shift FF           +21.3 ps              +8.0 ps
hold, capture FF         +21.3 ps              +8.0 ps
hold, every mode SS      +43.1 ps              +27.4 ps
setup, func SS           +25.2 ps              +23.7 ps
=======================  ====================  ====================

On ``7751043`` the buffers sit as 3,723 on shift links in the tx tree, 214
in the obs tree, 77 on links that share a functional load or leave a tree,
2,313 on functional paths and 29 at ports. Hold stays met in every mode at
SS, TT and FF with the specification's 8 ps of uncertainty.

The flow's own final report reads one hold miss that sign-off does not: an
APB output port in shift, -9.5 ps on ``7751043`` (-2.2 ps on the frozen
layout). Its output delay counts from the mean scan_clk arrival, which the
flow estimates from a reference register picked before routing; sign-off,
which takes the mean from the routed layout, passes it.

Not done: reordering the chains by leaf cluster after the tree, since the
links already share a leaf.
