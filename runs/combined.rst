Placement of the combined changes in CI
=======================================

Commit ``789e52d``, ``NUM_BANDS = 2``, the CI steps of ``.ci/run`` in a fresh
clone with 8 threads. This is the first run with both the balanced chains and
the registered RLS pair words, which ``placement_balanced.rst`` placed apart.

=========================  ====================  ======================
figure                     global placement      detailed placement
=========================  ====================  ======================
tx_clk WNS                 -240.3 ps             0 ps (worst +8.4)
TNS                        -4,124 ps             0 ps
hold (ideal clocks)        -8.0 ps               -8.3 ps
routing overflow (tracks)                        26
=========================  ====================  ======================

Synthesis gave 115,621 cells, 27,358 of them registers, 24,669 um2 with the
macros. Its estimate named a carrier upconverter path (``arrival[4]`` to
``u_halfband_second.sample2``) at -104 ps, which repair and detailed placement
closed. The chains came out at 1,704 to 1,705 flops (spread 0.1%) with the two
lockup latches. The floorplan check, the equivalence proof of the placed
netlist and the early sign-off run passed, and the whole CI took 12 minutes.

The miss at global placement grew from -167 ps to -240 ps between the two
runs with no change in the placed result. Global placement here is judged
before any repair, so its figure moves with buffering-heavy nets and is read
only as a guide.

Not run: clock tree, routing, hold repair, shift simulation.
