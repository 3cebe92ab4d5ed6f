Direct scan_clk feeds to the controllers
========================================

A trial of the flow of commit ``44517c6`` in a build folder of its own, from
the tree of ``d0d878a`` onwards, with the post-tree hook's own ``scan_clk``
feeds. The own clock tree check on the routed DEF of ``d0d878a`` had failed
in shift and capture::

    FAIL insertion scan_clk shift slow: 387.2 ps over 350
    FAIL insertion scan_clk capture slow: 379.7 ps over 350

The tree builder had given ``scan_clk`` a tree of its own with three sinks,
the three controllers' inputs, and balanced them: 97 ps to the tx controller
and up to 290 ps, through twelve buffer levels, to the pclk test mux, so that
every flop on ``scan_clk`` came late together. In capture the APB side runs on
``scan_clk`` and took that padding, 380 ps for a tree of 97 flops. The hook now
gives each controller input a BUFx16f beside the pin with one wire of its own,
and removes the builder's 14 buffers.

==========================================  ============  =====================
figure, routed, SS, derated                 ``d0d878a``   trial of ``44517c6``
==========================================  ============  =====================
scan_clk to the tx flops, shift             387.2 ps      358.3 ps
scan_clk to the obs flops, shift            in the above  257.1 ps
scan_clk to the APB flops, shift, capture   379.7 ps      154.3 ps
tx_clk, func                                336.2 ps      335.4 ps
tx skew, func                               41.9 ps       41.5 ps
router markers left after the route ECO     3             0 (34 at notch pins)
==========================================  ============  =====================

The check was changed in the same step to measure each controller's tree alone
in shift, since ``scan_clk`` there spans three trees that need no balance
between them. The tx tree in shift still misses by 8 ps. In its worst path the
feed took 84 ps to the controller's output and the tree nine buffer levels
(245 ps). This is the third attempt at that figure, after the leaf slew aim and
the controller regions (``first_route.rst``), and it stands open.
