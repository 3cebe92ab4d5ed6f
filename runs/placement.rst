Placement on the L floorplan
============================

Commit ``592b33d``, ``NUM_BANDS = 2``, ``make place`` with 4 threads: synthesis,
the L floorplan, macro and pin placement, the power grid, the scan swap,
global placement, the chain stitch, repair and detailed placement. Timing is
at the slow corner with ideal clocks, scan flops, clock gates, 5% derates and
the specification's uncertainties.

The outline came from the measured area: 24,611 um2 of cells and macros plus
1,976 um2 for the scan swap, at 53% over the L, gives a bounding box of
263.52 um (the plan's estimate was 196 um). Utilization over the L was 0.525
at the floorplan and 0.538 after placement.

At global placement, before repair, tx_clk missed by 82 ps. Repair and
detailed placement brought it to -47.5 ps, within the 50 ps that the trial
netlist is allowed. Every failing path started at one register of the RLS
sequencer::

    Startpoint: u_rls_engine.u_sequencer.pair_band
    Endpoint: u_rls_engine.u_mac.re_b_im[16]
    ... rebuffer7210/Y (INVx4)  fanout 18 ... rebuffer7199/Y (BUFx3) fanout 18
    ... ten levels of operand selection ...
                             -47.5   slack (VIOLATED)

The one-bit band register selects the error word and the ring word, and the
selection then runs through the operand multiplexers of the multiplier. The
fix is a register stage after the band select, in the RTL.

==========================  ===================  ==================
figure                      global placement     detailed placement
==========================  ===================  ==================
tx_clk WNS                  -82.3 ps             -47.5 ps
tx_clk TNS                  -2,018 ps            -200 ps
obs_clk WNS                 +27.9 ps             +26.3 ps
hold (ideal clocks)         -8.2 ps              -8.5 ps
routing overflow (gcells)   1,278 (estimate)     9
==========================  ===================  ==================

The same run passed the equivalence proof of the placed netlist against the
RTL (scan_en held at 0, scan outputs removed) and the early sign-off
(``SIGNOFF PARTIAL``, nothing failed: lock, taps, sdc, constrained and
exceptions in every mode and corner). The floorplan check passed 27 of 28
items and failed the scan chain balance: 14 tx chains of 1,757 flops against
two obs chains of 1,256, a spread of 28.6% against 10%. The obs domain holds
more flops than one chain's share and fewer than two, so chains kept inside
one clock tree cannot balance.

Not run: clock tree, routing, hold repair, and any timing with propagated
clocks or parasitics.
