Placement with balanced chains and the RLS pair stage
=====================================================

Commits ``c389813`` (scan) and ``3218f67`` (RLS sequencer), ``NUM_BANDS = 2``,
``make place`` with 4 threads. Timing at the slow corner with ideal clocks.

The run of ``placement.rst`` left two faults. The chains could not balance,
because the obs domain holds between one and two chains' share of flops, and
202 clock gates outside the controllers had their test enable tied low, so in
shift their registers would get no clock. The stitch now cuts one order of
all flops (pclk, obs, tx) into 16 equal chains, with a lockup latch wherever a
chain changes clock tree, and the scan swap puts every such gate's test enable
on ``scan_en``::

    chains 16, scan flops 27113 (tx 24601, obs 2432, pclk 80), lockup latches 2,
    lengths 1694 to 1695, spread 0.1%
    scan_lockup_14_0 from obs_clk to tx_clk, 0.6 um from the last obs_clk flop
    scan_lockup_15_0 from pclk to obs_clk, 8.1 um from the last pclk flop

The floorplan check passed 30 of 30 items, including the new ones on the
crossings and the test enables, and failed on its bad input as it should.

With the RLS pair words registered after the band select, the path that
failed before (``pair_band`` to ``re_b_im``, -47.5 ps) has 246 ps to spare,
and the chip's worst path moved into the multiplier's own arithmetic.

=========================  ====================  ======================
figure                     global placement      detailed placement
=========================  ====================  ======================
tx_clk WNS                 -166.7 ps             0 ps (worst +7.8)
tx_clk TNS                 -2,625 ps             0 ps
obs_clk worst slack        +1.6 ps               +1.8 ps
hold (ideal clocks)        -7.6 ps               -7.7 ps
routing overflow (tracks)  206 (first estimate)  30
SLVT share                                       7.94% of 121,803 cells
=========================  ====================  ======================

The figures at detailed placement come from the scan run; the RLS change was
placed separately with the same result at the worst path (+4.4 ps) and was
not combined with the scan change in one run before this record. The
equivalence proof passed on the scan run. The controller coverage check found
0 of 27,089 register clock pins outside the controllers.

Not run: clock tree, routing, hold repair, shift simulation.
