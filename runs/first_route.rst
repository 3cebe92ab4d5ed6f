First pass through the clock tree and routing
=============================================

The flow of commit ``d0d878a`` took the design from synthesis to GDS for the
first time, ``NUM_BANDS = 2``, 8 threads. Three runs came before it on the way,
each stopped at the stage that showed its fault. The layout was timed by
``constraints/flow.sdc``, with every mode's clocks at once.

Clock controllers away from their pins
--------------------------------------

The first clock tree (flow of ``cf186c8``) gave 478 ps of tx insertion at SS,
derated, against 350 ps, and the tree builder's own report said::

    [INFO CTS-0901]  Latency 392.0 - 416.6 ps, skew 24.5 ps, largest slew at a register 38.6 ps

The clock path showed ``tx_clk`` passing two buffers on its way from the notch
corner to the tx controller's gate, and the controller's gate and mux stood at
(135, 8) um, on the south edge beside ``scan_clk``, 123 um from ``tx_clk``. The
placer had pulled the controller towards the scan pins, and the tree started
from the wrong end of the die. Relaxing the leaf slew aim to 50 ps in the same
run changed the latency by 5 ps only. ``flow/controllers.tcl`` now holds each
controller's named cells in a 6.48 um region beside its functional clock pin.

Router markers at macro pins and notch pins
-------------------------------------------

The first detailed route left 394 markers. 300 stood in one column at
x = 185.8 um, the pins of band 1's error buffer and P macro, where the macros'
pin column lay right under an M5 track (0.012 + 3871 x 0.048 um) and the router
took every pin's access onto that track. The mirrored macros across the channel
had their column between tracks and showed none. The other 68 were the DAC,
``tx_clk`` and ``tx_rst_n`` pins on the notch's edges, whose 24 nm ends met the
notch, which the router holds as an obstruction::

    [WARNING DRT-9950] 68 violations lie between ports or fixed metal and a notch of the die,
    which counts as an obstruction (first: dac_data[0]). No wire mends them.

Macro origins now move by up to seven sites to put the pin columns between M5
tracks, and the notch pins are 0.12 um wide, above the end-of-line width. A
0.048 um pin tried on the way broke the layers' width tables (105 markers).

Results
-------

=====================================  ================  ================
figure                                 first tree        ``d0d878a``
=====================================  ================  ================
tx insertion, func, SS, derated        478 ps (est.)     336 ps (routed)
tx skew, func, SS                      58 ps (est.)      42 ps (routed)
scan_clk insertion to tx flops, shift                    387 ps (routed)
setup WNS after the tree, SS           +17.7 ps          +17.6 ps
setup WNS, final report, SS                              0 (worst +20.1)
hold buffers after the tree            4,506             4,926
hold buffers at global route           2,545             2,446
global route overflow                  8 tracks          20 tracks
router markers after detailed route    394               37
markers in the sign-off checker                          3
=====================================  ================  ================

Estimates (est.) are the own clock tree check on the tree's DEF with
placement parasitics, routed figures the same check on the final DEF and its
SPEF. The 37 markers of the router are 34 notch pins, which the sign-off
checker does not report, and three at one pin of band 1's error buffer (net
``_028105_``, end-of-line and metal spacing on M4), which it does. The route
ECO stage (``flow/eco_route.tcl``) that followed reroutes the nets of such
markers; on this database it left none.

The flow took 2 min 15 s from synthesis to the tree and about 12 min to GDS.
Not met here: the shift-mode insertion to the tx flops. Not run in this
record: the whole sign-off run, which has its own record.
