Lighter scan_clk feed buffers
=============================

A trial on commit ``19a76ad``, built from synthesis to GDS in a build folder
of its own (``make final THREADS=8``, then ``make clock-tree``), against the
signed-off layout of ``signoff_closure`` (``ea2c2ad``). It is the third
attempt at the 320 ps aim for the tx tree in shift, after the clock trunk
(``clock_trunk``) and the SLVT and cloned clock gates (``closure_subset``).

Cause
-----

In shift at SS the signed-off layout reaches the tx tree 349.8 ps after the
``scan_clk`` pin, derated, against 311.8 ps from ``tx_clk`` in func. We read
the arrivals along the feed in an interactive timing session, on the final
layout and its parasitics, with ``constraints/shift.sdc``:

=========================================  ============  ===========
point, shift, SS                           ``ea2c2ad``   ``19a76ad``
=========================================  ============  ===========
tx feed buffer input                       27.6 ps       10.6 ps
tx feed buffer output                      55.0 ps       38.4 ps
tx controller mux input, after M7 wire     68.8 ps       51.9 ps
tx controller mux output                   90.9 ps       74.1 ps
=========================================  ============  ===========

The wire on M7 from the south edge to the inner corner takes 13.8 ps. Most
of the excess lies ahead of the feed buffers, where the constraints' BUFx2
driving cell on the pin drives three BUFx16f inputs of 2.34 fF each.

Fix
---

``flow/cts_finish.tcl`` gives the tx controller's feed a BUFx12 (1.20 fF)
and the obs and pclk feeds a BUFx4 (0.54 fF), whose trees have more than
80 ps to spare in shift. The pin's load falls from 7.0 to 2.3 fF.

Result
------

==========================================  ============  ===========
figure, derated, SS                         ``ea2c2ad``   ``19a76ad``
==========================================  ============  ===========
tx insertion, shift                         349.8 ps      333.4 ps
obs insertion, shift                        262.0 ps      249.5 ps
pclk insertion, shift                       153.9 ps      153.1 ps
tx insertion, func and capture              311.8 ps      312.2 ps
tx skew, shift                              52.3 ps       49.1 ps
flow's final report, setup worst            +14.8 ps      +17.5 ps
flow's final report, hold worst             -4.0 ps       +5.1 ps
==========================================  ============  ===========

Every tree passed the own check in every mode at SS and FF. The shift
figure gains 16.4 ps of margin but still misses the 320 ps aim, since the
remaining feed (buffer, M7 wire and mux, about 63 ps) is longer than the
``tx_clk`` pin's path beside the controller.

Not run on the trial: the sign-off command. The change is therefore not in
the signed-off design. ``flow/cts_finish.tcl`` was returned to the
signed-off version in commit ``dd53ed2``, so ``make signoff`` at the head
builds the layout of ``signoff_closure``. The change needs a whole sign-off
run before it can be taken up again.

Taken up
--------

The change was taken into the design again in commit ``df9af40`` for
release 1.1, with the spare cells beside it, and goes through the whole
sign-off of ``runs/signoff_1_1.rst``.
