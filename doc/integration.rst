Integration notes
=================

Albacore-DUC is one flat block, ``albacore_duc``, placed once per transmit
chain. These notes are for the top-level team: what the block expects at its
edges, what it assumes about the top, and what the top receives.

Placement and pins
------------------

The block is L-shaped. The upper-right quarter of its bounding box is left
for the transmit SerDes, and the DAC lanes leave on the two inner edges of
that notch: ``dac_data[15:0]`` (I) on the vertical edge and
``dac_data[31:16]`` (Q) on the horizontal edge, all within 20 um of the
inner corner. ``tx_clk`` and ``tx_rst_n`` are on the horizontal notch edge
at the corner, so the SerDes clock source can sit right beside them.

The hand-off LEF describes the L with OVERLAP shapes and carries no routing
obstruction over the notch. The block's own database has a placement
blockage over the notch and no routing blockage, since the die itself is the
L. The outline is fixed at RTL freeze and is given in ``floorplan.rst``: an L
in a 263.52 um box. The ASAP7 technology LEF has its OVERLAP layer commented
out, so a top that reads the LEF must declare a layer of type OVERLAP, or
drop those two rectangles and take the L from the obstructions, which are cut
to it.

Pins on the notch's edges are 0.12 um wide, the rest 0.024 um. The router
holds the notch as an obstruction and reports each notch pin as touching it
(34 markers); the sign-off checker, which reads the die as drawn, finds none.

``make handoff`` writes the views to ``build/handoff/``: the GDS, the LEF
abstract, the routed netlist and its SPEF, the three mode constraints, the
pin order (name, layer, x, y), and a Liberty model for each mode at SS and at
FF. Each model was written in a session of its own from the mode's
constraints without ``set_driving_cell``, so no corner's delays leak into the
other and the port's driver is not counted into every arc. The models drop
path exceptions that use ``-through`` or ``-to``, so they may be tighter than
the block.

=====================  ==========================================
edge                   ports
=====================  ==========================================
west, upper half       ``car_tdata``, ``car_tvalid``
north                  APB, ``pclk``, ``presetn``
south, east half       ``obs_data_i``, ``obs_data_q``, ``obs_clk``, ``obs_rst_n``
south, middle          scan ports, ``scan_clk`` below the inner corner
notch edges            ``dac_data``, ``tx_clk``, ``tx_rst_n``
=====================  ==========================================

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers, so
the top must deliver each clock to the pin with the block's insertion delay
in mind. The block's own insertion from pin to flops is planned at 350 ps or
less in every mode (see ``clocking.rst``).

=============================  =====================  ============
ports                          clock                  budget
=============================  =====================  ============
``car_tdata``, ``car_tvalid``  ``tx_clk``             450 ps in
``dac_data``                   ``tx_clk``             350 ps out
``obs_data_i``, ``_q``         ``obs_clk``            700 ps in
APB                            ``pclk``               4.0 ns in and out
scan ports                     ``scan_clk`` (shift)   5.0 ns in and out
=============================  =====================  ============

Every input is assumed to be driven by a BUFx2 and every output to see 4 fF.
``obs_clk`` and ``pclk`` are asynchronous to ``tx_clk`` and to each other.
The constraints in ``constraints/`` are the ones the block was closed with,
one file per mode.

Power
-----

The block has one supply pair, VDD and VSS, with a mesh on M8 and M9 and
signals on M1 to M7 only. The static drop budget of 3% per rail is the
block's own. In a hierarchy the drops of the levels add, so the top must
keep its own drop within what is left of the chip's total. The block's
analysis assumes bumps on a 50 um pitch per rail, the two rails' lattices
offset by half a pitch, with 16 um pads feeding the M9 straps below them.
A top that feeds the block differently must repeat the drop analysis.

Resets and software
-------------------

Each reset may be applied alone. The minimum low times are 32 ns for
``tx_rst_n`` and ``obs_rst_n`` and 40 ns for ``presetn``, with the clocks
running. A reset of ``obs_rst_n`` alone leaves the DAC output running and
the weights held. After it, and after every sync, software must measure and
rewrite each band's loop-correction word before updates resume (the
specification's Loop correction section gives the procedure). Until then the
band's updates are held, and ``BAND_STATUS`` says why.

Test
----

``scan_mode`` selects the test clocks and bypasses the reset synchronizers.
It must change only while ``scan_en`` is low. In shift, ``scan_clk`` clocks
every flop through the two clock controllers and the pclk test mux, and
``scan_in[i]`` to ``scan_out[i]`` are 16 chains. In capture, a rising
``scan_occ_trigger`` makes the controller named by ``scan_occ_sel`` give one
or two functional pulses (``scan_occ_double``), no earlier than four fast
cycles after ``scan_en`` has fallen. ``scan_occ_sel`` and
``scan_occ_double`` are set with the scan load and held through the
capture.

Hand-off views
--------------

The top receives the GDS, a LEF of the L, per-mode Liberty timing views for
the slow and fast corners, the routed netlist, SPEF, the three-mode SDC and
the pin order. Each timing view is to be written from the routed database in
a session of its own for its corner. None of these views is built yet,
because the block has not been routed.
