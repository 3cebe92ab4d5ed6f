Clock trunks below the controllers
==================================

A trial of the trunk script of commit ``0fb9818`` with
``CLOCK_TRUNKS = tx_clk obs_clk`` and ``MIN_CLK_ROUTING_LAYER = M6``, in a
build folder of its own, from the same netlist as the layout of commit
``5e9445f`` (synthesis gave an identical netlist, and floorplan and placement
were run again with 4 threads). The reference is the full build of
``5e9445f``, whose routed tx tree fails in shift::

    FAIL insertion scan_clk/tx shift slow: 365.8 ps over 350

Cause
-----

The builder's tx tree has 8 to 9 cells from the controller's output to a
register, at 24 to 39 ps each at SS, for 24,802 registers and 12 macro clock
pins. Of these, 15,843 sit behind 187 clock gates, and the 16 gates of the
decimators' combs drive 448 registers each, spread over up to 120 um. The plan
budgeted 240 ps for the tree on the idea that M6 and M7 trunks would cut the
wire delay, but at SS the cells set the delay. A BUFx24 SLVT stage takes 25 ps
before any load, and the builder's BUFx16f levels about 28 ps.

Fix tried
---------

``flow/clock_trunk.tcl`` (see Clock trunks in the clocking document) builds
the leaf trees with the builder, then a trunk of BUFx24 buffers from the
controller to them, hanging each leaf by the latency of its tree, and balances
the leaves in rounds, once more after detailed placement. Several versions
were timed on the tree stage's own estimates before the one below went through the
flow. The earlier ones had leaves hung at a fixed depth (skew 110 ps, since
gated branches are not balanced against the taps), trunk nodes of up to 30
loads, and the controllers at the centroids of their registers.

Moving a controller to the centroid of its registers cost the obs tree 34 ps
(305 against 271 ps on the estimates), and the tx centroid lies 38 um west of
the inner corner, so no controller was moved. Clock gates moved to the
centroid of their registers shortened the slowest leaf trees by about 15 ps.

Results
-------

Insertion (derated), skew and depth of each tree, from ``make clock-tree``'s
script on the final DEF and SPEF. The builder's trees are those of
``5e9445f``.

.. list-table:: Routed, SS
   :header-rows: 1

   * - tree
     - mode
     - builder (ps, ps, cells)
     - trunk (ps, ps, cells)
   * - tx_clk
     - func
     - 343.9, 43.9, 8 to 9
     - 342.8, 62.2, 5 to 9
   * - tx_clk
     - capture
     - 343.9, 44.7, 8 to 9
     - 342.8, 63.0, 5 to 9
   * - scan_clk through tx
     - shift
     - 365.8, 46.0, 8 to 9
     - 366.5, 64.7, 5 to 9
   * - obs_clk
     - func, capture
     - 256.7, 28.3 to 29.2, 7
     - 277.1, 40.4 to 41.2, 5 to 6
   * - scan_clk through obs
     - shift
     - 266.0, 31.0, 7
     - 286.4, 42.8, 5 to 6
   * - pclk
     - func
     - 177.7, 13.7, 2
     - 208.5, 10.1, 2
   * - scan_clk through pclk
     - shift, capture
     - 147.4, 16.5, 2
     - 152.5, 15.8, 2

.. list-table:: Routed, FF
   :header-rows: 1

   * - tree
     - mode
     - builder (ps, ps)
     - trunk (ps, ps)
   * - tx_clk
     - func, capture
     - 215.0, 32.8 to 33.5
     - 229.3, 51.4 to 52.1
   * - scan_clk through tx
     - shift
     - 234.9, 33.9
     - 250.7, 52.6
   * - obs_clk
     - func, capture
     - 161.6, 16.0 to 16.7
     - 188.8, 31.2 to 31.9
   * - scan_clk through obs
     - shift
     - 169.5, 17.2
     - 196.6, 32.4
   * - pclk, scan_clk through pclk
     - all
     - 93.6 to 120.6, 8.2 to 8.8
     - 96.0 to 132.3, 6.0 to 8.2

At global routing the trunk looked better: tx 341.4 against 362.1 ps in func
and 366.9 against 387.1 ps in shift, with skew 69.6 and 72.2 ps against 52.9
and 55.0 ps (the builder's trees on the same check and global-route
parasitics). Routing and extraction took 18 ps off the builder's tree and
added 1 ps to the trunk, whose upper levels drive 58 to 90 fF of long
double-width wire. On the slowest tx path in func of the version before the
last, at global routing and derated, the feed took 15 ps, the controller (gate
and mux) 55 ps, the trunk 159 ps and the clock gate with its leaf tree 92 ps,
against 50, 40 and 240 ps in the plan for feed, controller and tree.

.. list-table:: Flow, final report
   :header-rows: 1

   * - figure
     - builder
     - trunk
   * - worst setup slack, SS
     - +18.0 ps
     - +5.6 ps
   * - worst hold slack, FF (scan_clk to ``apb_rdata[26]``)
     - +3.1 ps
     - -32.0 ps
   * - clock pins over the flow's 50 ps slew limit
     - 4 (``scan_clk`` feeds, 60 ps)
     - 38 (trunk inputs up to 126 ps)

The hold miss is on an APB output, whose delay counts from the mean
``scan_clk`` arrival, and the later tx tree moved that mean. The picture
``clock_trunk.png`` (``make trunk-picture``) shows the trunks: tx in red,
obs in blue, trunk buffers black, taps green. Leaves hung by latency pull the
lower levels away from their neighbours, so trunk wires cross the arms of the
L.

The trunk is therefore left off (``CLOCK_TRUNKS`` empty), and the flow builds
the builder's own trees as before. Controller coverage passed on the trunk
layout (27,250 register clock pins behind the controllers, no offenders).

Not checked
-----------

No sign-off run was made on the trunk layout. The router left 34 markers, as
many as on the builder's layout, which were not looked at one by one. The trunk's skew at FF and its slew were not mended, the controllers
were not tried at the centroid with the trunk in its last form, and no trunk
was tried for the builder's upper levels alone above its own balanced
subtrees. The shift insertion of the tx tree stays 16 ps over the
specification.
