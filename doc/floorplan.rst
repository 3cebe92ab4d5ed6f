Floorplan
=========

Albacore-DUC is laid out flat on an L-shaped die, a square bounding box whose upper-right
quarter is left to the transmit SerDes. The DAC lanes leave on the two inner edges of that notch,
the carriers enter on the west edge, observation samples and scan on the south edge, and APB on
the north edge. The floorplan follows the data flow. Carriers run from the west edge down into
the basis generators and east to the notch corner, where the composite sum and the DAC registers
sit, and the observation path runs up from the south edge into the error buffers and the RLS
engine under the corner.

The hooks under ``flow/`` build all of it from the netlist by query, with the numbers derived
below.

Outline
-------

The side S of the bounding box follows from the starting utilization of 53% over the core's L.
The core is inset from the die by a margin m of 1.08 um on every edge, so its area is

.. math::

   A_{core} = (S - 2m)^2 - S^2 / 4

and S is the root of :math:`A_{core} = (A_{cells} + A_{scan} + A_{macros}) / 0.53`, rounded up
to a multiple of 2.16 um. That step keeps both halves of the L on whole rows (0.27 um), sites
(0.054 um) and M4 and M5 tracks (0.048 um). A_scan is the growth of every flop that the scan
swap will replace (DFFHQN to SDFH), counted at synthesis.

With the estimate of the plan, 8,270 um2 of cells and 6,930 um2 of macros, the core's L needs
28,700 um2. That is a box of 196 um without the margin, and of 198.72 um with it.

``flow/floorplan.tcl`` does the same sum on the measured netlist before the floorplan is made,
and writes it to ``reports/.../floorplan_outline.txt``. The synthesis of the full RTL in the
``placement`` run (commit ``592b33d``) gave the measured figures below, which moved with the RTL
until it was frozen.

.. list-table::
   :header-rows: 1

   * - quantity
     - plan estimate
     - measured
   * - standard cells (um2)
     - 8,270
     - 17,823
   * - scan growth (um2)
     - in the cells
     - 1,976
   * - macros (um2)
     - 6,930
     - 6,929
   * - box side S (um)
     - 198.72
     - 263.52
   * - core L area (um2)
     - 28,700
     - 50,948
   * - utilization at the floorplan
     - 0.53
     - 0.525

The measured cell area (115,288 cells, ``first_synthesis`` at ``592b33d``) is 2.2 times the
estimate, so the box grows with it. The script sums the cells at their sizes in the layout
database, which for the same netlist comes to 141 um2 more than the area that synthesis reports.
The ``placement`` record gives the synthesis figure, 24,611 um2 of cells and macros, against the
17,823 + 6,929 = 24,752 um2 of the table.

Frozen outline
^^^^^^^^^^^^^^

The outline was frozen at RTL freeze from the synthesis of the frozen RTL. The floorplan step on
that RTL, recorded with the freeze in commit ``e2d4e65``, gave 17,881 + 1,988 + 6,929 =
26,798 um2 for its cells, their scan growth and the macros (synthesis gives 24,669 um2 of cells
and macros for the same RTL in ``routed`` and ``signoff_frozen``). At 53% the core's L then needs
50,562 um2. With m = 1.08 um the side is

.. math::

   S = \frac{4m + \sqrt{4m^2 + 3 A_{core}}}{1.5} = 262.53\ \mu m

which rounds up to 263.52 um (122 steps of 2.16 um). The die is the L inside a bounding box of
263.52 x 263.52 um, that is 69,443 um2 of bounding box, 52,082 um2 of L and 50,948 um2 of
core L. ``DIE_AREA`` in ``flow/config.mk`` now holds this outline, the script takes the side
from it, and the utilization is only reported (52.6% at the floorplan of the frozen RTL).

The flow accepts a rectilinear die. The die and core are polygons, the rows exist only inside
the L, and the tap cells, power grid and pins follow it. The notch therefore needs no rows to be
removed and no routing blockage. The global placer still spreads a few cells into the bounding
box over the notch, so the block's database has a hard placement blockage there, with no routing
part. The hand-off LEF describes the L with OVERLAP shapes and has no routing obstruction over
the notch, so the SerDes can be placed there and the notch-edge pins can be reached from it.

Quarters and macros
-------------------

With H = S/2, the four quarters of the box are used as below. Macro origins lie on the site grid
in x and on multiples of 2.16 um in y, which puts every macro pin on an M4 track. All macros are
upright and fixed, and each has a halo of 1.08 um in which no rows are made.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - macros
   * - lower-left quarter
     - basis generators in the western part and in the strip above the macros
     - basis history A and B of each band, as one mirrored pair per band at the east end,
       against the south edge
   * - upper-left quarter
     - carrier capture on the west edge, upconverter lanes running east, APB interface under
       the north edge, cancellation synthesizers in the south-east part
     - carrier delay, flush with the west edge just above the half line, pins facing east
   * - inner corner
     - composite sum, DAC output registers, tx clock controller
     - none
   * - lower-right quarter
     - observation front ends along the south edge, RLS engine in a 36 um strip under the
       corner, error buffers and P between them
     - error buffers in one row, P macros in a row above them, east of the RLS strip

The fakeram_256x128 has all its pins on one long edge, the west edge in R0. Turned so that the
pins face north, four macros would need 336 um of width. They stand upright instead, and the two
macros of a band face each other across one pin channel. A is mirrored (MY, pins east) and B
keeps R0 (pins west). The channel holds that band's read registers and the hold buffers of both
macros. Its width of 8.64 um leaves 6.48 um of rows between the halos. A band's two macros need
256 read flops (SDFHx1, 0.36 um2 each, 93 um2) and about five hold buffers on each of 2 x 139
inputs (BUFx2, 0.073 um2 each, 101 um2), which fill 36% of the 544 um2 of channel rows. Pairs
stand back to back 1.08 um apart, where the halos leave no rows.

The register files follow the same rule. In each row the first of two faces east and the second
west, with an 8.64 um channel between them. Every macro origin is then moved right by up to
seven sites, so that its pin column lies midway between two M5 tracks. In the first routed run
(``first_route``) band 1's error buffer had its pin column right under an M5 track. The router
took every pin's access onto that one track and left 300 violations there, and the next run had
none.

The error buffers stand in the lower row, 30% of H above the south edge, so that the observation front ends have the band along the edge to
themselves. The P macros stand in the row above, closer to the RLS engine.

With three bands the third basis pair starts the lower-right quarter at its west end, beside the
RLS strip, and the register file rows are pushed east as far as the core allows.
``flow/macros.tcl`` takes the band count from the number of basis macro pairs in the netlist,
checks it against ``NUM_BANDS``, and stops if a row does not fit.

Pins
----

Pins on vertical edges are on M4, pins on horizontal edges on M5, each 0.24 um long on a track
and 0.024 um wide. The router holds the notch as an obstruction, and a minimum-width pin that
ends against it breaks the end-of-line rules of M4 and M5 (68 markers in the first routed run,
``first_route``). Pins on the notch's edges are therefore 0.12 um wide, the first width of the
layers' width tables above the end-of-line width. The router still reports each of these 34 pins
as touching the notch (``first_route``, ``routed``). The sign-off checker, which does not count the notch as an obstruction, finds nothing
there.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - span
   * - ``tx_clk``, ``tx_rst_n``
     - notch horizontal edge (y = H)
     - the first tracks east of the corner, at H + 0.6 and H + 1.6 um
   * - ``dac_data[15:0]`` (I)
     - notch vertical edge (x = H)
     - H + 2 to H + 17 um, 1 um apart, bit 0 nearest the corner
   * - ``dac_data[31:16]`` (Q)
     - notch horizontal edge (y = H)
     - H + 3 to H + 18 um, 1 um apart, bit 16 nearest the corner
   * - ``car_tdata``, ``car_tvalid``
     - west edge, upper half
     - ending 4 um below the top, 0.864 um apart, above the carrier delay macro
   * - APB, ``pclk``, ``presetn``
     - north edge of the upper-left arm
     - from 4 um, spread over the arm
   * - ``scan_clk``
     - south edge
     - x = H, straight below the inner corner
   * - other scan pins
     - south edge
     - controls and ``scan_in`` west of H, ``scan_out`` east of H, 1 um apart
   * - observation
     - south edge, east half
     - from H + 20 um to 4 um short of the east edge

Clock controllers
-----------------

``flow/controllers.tcl`` holds the named cells of each controller in a 6.48 um region before
global placement. The tx controller sits just inside the inner corner, below ``tx_clk``, and the
obs controller beside ``obs_clk`` on the south edge. The pclk test mux is left to the placer.

Without the regions the placer pulled both clock controllers towards ``scan_clk`` on the south
edge. In the first clock tree (``first_route``, flow of ``cf186c8``) that put the tx tree's root
123 um from ``tx_clk``, and the tx insertion came to 478 ps by the estimate of the own check. With
the regions the routed layout of ``d0d878a`` gave 336 ps in the same record.

Power grid
----------

The grid has the kit's M1 and M2 rails, M5, M6 and M7 straps, and an M8 and M9 mesh. M5 to M7
have one VDD and one VSS strap per 10.8 um, and M8 and M9, which carry no signals, one per
5.4 um. Widths are 0.12 um on M5, 0.288 um on M6, 0.544 um on M7 and 1.6 um on M8 and M9. The
mesh's M9 straps are the supply pins. Over each macro a grid of its own puts M5 straps every
2.16 um across the macro's M4 rails, M6 straps every 2.16 um over them and three M7 straps
(0.544 um every 2.7 um) joined to the M8 mesh, so a macro's current comes straight down from M8.
Signals keep to M1 to M7.

The pitch follows from the limit of 3% static drop per rail. We take a power density of
1.6 W/mm2 over the block, which covers the 1.5 mW of each 256x128 macro and the 1.0 mW of each
register file, and the typical supply of 0.7 V, so the current density is J = 2.29 A/mm2 and the
limit is 21 mV. The mesh is fed at bump sites on a 50 um pitch for each rail, so each bump
carries :math:`I_b = J \cdot (50\ \mu m)^2 = 5.7` mA.

Sheet resistances are 0.401 ohm/sq on M7 to M9, 0.380 on M6, 0.463 on M5, 0.832 on M2 and 1.268
on M1. With straps of width w every p, a layer conducts along its direction like a sheet of
:math:`R_{eff} = \rho\, p / w`, which is 1.35 ohm/sq for M8 and M9 at 1.6 um every 5.4 um
(2.71 at the first grid's 10.8 um). A uniformly loaded sheet fed at points on a square lattice
of pitch P drops by about

.. math::

   \Delta V = \frac{I_b R_{eff}}{2\pi} \left( \ln \frac{R_c}{a} - \frac{1}{2} \right),
   \qquad R_c = P / \sqrt{\pi}

from a feed of radius a to the farthest point. With a single feed point on a strap
(a = 0.8 um) that is 3.8 mV, and with a 16 um pad (a = 8 um) it is 0.9 mV. Each pad lies over
three M9 straps of its net, and the feed points follow each strap for the pad's length.

Each strap layer below is fed by the one above every 10.8 um and carries the current of the
10.8 um band that it serves, so its drop is :math:`I' R' p^2 / 8`:

.. list-table::
   :header-rows: 1

   * - layer
     - resistance (ohm/um)
     - current (A/um)
     - drop (mV)
   * - M7, 0.544 um
     - 0.737
     - 2.47e-5
     - 0.27
   * - M6, 0.288 um
     - 1.32
     - 2.47e-5
     - 0.48
   * - M5, 0.12 um
     - 3.86
     - 2.47e-5
     - 1.39
   * - M1 and M2 rails, 0.018 um each
     - 27.9
     - 6.2e-7
     - 0.25

The estimate leaves out the vias, 17.2 ohm a cut from V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7 and 6.3 on V8 and V9 in the sign-off extraction, and it spreads the macros' power over
the block. With the first grid (M8 and M9 at 10.8 um, one feed point a strap) the drop was over
the limit in two places:

* At the register-file macros. This rested on the macros' power and on how their current reached
  the mesh. Sign-off counts each macro at its kit Liberty's energies plus the figure of the
  specification, and while every macro took a clock edge each cycle that came to 4.3 mW for a
  256x128 macro and 5.8 to 6.5 mW for a register file. The current of the carrier delay register
  file, flush with the west edge, reached the mesh along three M6 straps from an M7 strap beside
  it.
* At the cells of the lower-right quarter, where each pad covered a single strap.

The denser mesh and the pad-length feeds answer the second. The macro clock gates (the
specification, Memories) and the macro grid's M6 and M7 straps answer the first.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - figure
     - value
     - run
   * - VDD drop at the register-file macros, first grid
     - 7.2%
     - ``signoff_first`` (``runs/signoff_first.rst``)
   * - drop of the worst cells in the lower-right quarter, first grid
     - 3 to 3.5%
     - ``signoff_frozen``, subset on ``395771a``
   * - current in each of the three M6 straps at the carrier delay macro, first grid
     - 3.5 mA
     - ``signoff_frozen``, subset on ``395771a``
   * - power of the nine macros behind their clock gates
     - 14.8 mW
     - ``macro_power_ir`` (``runs/macro_power_ir.rst``)
   * - largest current in an M6 strap at the carrier delay macro, macro grid
     - 0.29 mA
     - ``macro_power_ir``
   * - drop at the carrier delay macro, macro grid
     - 0.27%
     - ``macro_power_ir``
   * - VDD and VSS drop of the closure layout
     - 1.95% and 1.53%
     - ``closure_subset`` (``runs/closure_subset.rst``)

The grid needs two settings that the stock one does not. Vias between M6 and M7 take a cut pitch
of 0.078 um and those between M8 and M9 one of 0.114 um, which keeps the default arrays within
the V6 spacing rule and the GDS check. M8 and M9 have no resistance in the platform, which stops
the flow's own drop analysis, so the grid step gives them 0.4 ohm/sq with ``set_layer_rc``.

Scan
----

After the floorplan every plain flop on a core clock is replaced by its scan twin of the same
drive and threshold (DFFHQN to SDFH, DFFLQN to SDFL), with SE on ``scan_en``. Flops with an
asynchronous clear have no scan twin and stay plain: the synchronizers, the reset synchronizers
and the clock controllers' own flops, which run on the raw fast clocks. First stages of
synchronizers are also left out by name.

Synthesis ties the test enable of every clock gate low. In shift a gated register would then get
no clock while its functional enable is low, and its chain would stop there. The swap therefore
puts SE of every clock gate outside ``u_clock_control`` on ``scan_en`` and removes the tie cell
that drove it. The two controllers' own gates keep SE tied low, since their pulse logic decides
when they open.

After global placement the scan flops are stitched into 16 chains of equal length, give or take
one flop. All scan flops are put in one order, the pclk flops first, then the obs flops, then the
tx flops, and each chain is one stretch of that order. Within a domain the flops are ordered
along row bands of 10.8 um, west to east and back. Where a stretch passes from one clock tree to
another, a DLLx1 lockup latch named ``scan_lockup_<chain>_<n>`` stands between the two flops. In
shift every flop is clocked by scan_clk through the controllers, and the latch, clocked from the
flop before the crossing, is transparent while that clock is low and holds the flop's output
through the high half of the shift period. That covers the skew between the two trees. The latch stands beside the flop after the crossing.

The obs tree holds more than one chain's share and less than two, so chains kept inside one tree
cannot be balanced. The stretch that holds the pclk flops runs on into the obs flops, and the one
after it runs from the obs tree into the tx tree. The pclk and obs orders run in whichever
direction makes the two crossings shortest, and the crossing chain takes its tx flops from the
one nearest the last obs flop onwards. The split is computed from the counts at each stitch, so it
follows the RTL and the band count. A chain ending on a synchronizer's first stage stops the
stitch.

Chains are numbered from the tx end. ``scan_in[i]`` feeds chain i, and an AND gate on
``scan_mode`` and a buffer drive ``scan_out[i]``, so the pin reads low outside scan mode. Since SDFH has only QN, each stage inverts. The stitch writes each chain's clock
trees, length, lockup latches and wire to ``reports/.../scan_chains.txt``. The stitch of the
``placement_balanced`` run (commit ``c389813``) gave these chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock trees
     - flops each
     - lockup latches
   * - 0 to 13
     - tx
     - 1,694 or 1,695
     - none
   * - 14
     - obs, then tx
     - 1,695 (817 obs, 878 tx)
     - one, 0.6 um from the last obs flop at global placement
   * - 15
     - pclk, then obs
     - 1,695 (80 pclk, 1,615 obs)
     - one, 8.1 um from the last pclk flop at global placement

That is 27,113 flops (24,601 tx, 2,432 obs and 80 pclk) with a spread of 0.1%. Kept inside one
tree, the best split had been two obs chains of 1,256 flops against 14 tx chains of 1,757 or
1,758, a spread of 28.6% (``placement``, commit ``592b33d``). A placement with three bands on
commit ``c389813`` gave 38,229 flops (34,573 tx, 3,576 obs and 80 pclk) in chains of 2,389 or
2,390, with the same two crossings.

The stitched chains shift. ``make scan-shift`` passed all 16 chains on the final netlists of
``routed`` (commit ``fa66807``, 1,704 and 1,705 cycles), ``signoff_frozen`` (commit ``4482ddb``)
and ``closure_subset`` (commit ``ad081a2``).

Spare cells
-----------

A fix after tape-out changes metal only, so every cell it needs must already stand in the base
layers. Release 1.0 had no spare cells. The placement now holds groups of them, tied off and with
open outputs, which a metal fix wires in by cutting a tie connection and routing to the pins.

We size them from what a typical late fix needs. It replaces a gate or two, adds an inverter for
a changed polarity, builds a small cone of two or three gates for a changed condition, and now and
then adds a register. With a buffer for a longer wire, that is about eight cells a fix. A kit holds
four such fixes, 32 cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - INVx1
     - 6
     - polarity, the select of a mux
   * - BUFx2
     - 4
     - a longer wire, a delay
   * - NAND2x1, NOR2x1
     - 6 each
     - replaced or added gates
   * - AOI22x1
     - 3
     - a two-term condition
   * - OAI22x1
     - 2
     - a two-term condition
   * - AO22x1
     - 3
     - a mux with an inverter on the select, since the kit's libraries have no MUX2
   * - DFFHQNx1
     - 1
     - an added register, not a scan flop
   * - DFFASRHQNx1
     - 1
     - a register with asynchronous clear, as in the synchronizers

Each kit has 70 inputs held low, the flops' clock pins included, by five TIELOx1 cells of 16 loads
each. The set and clear of its DFFASRHQNx1 are held high by one TIEHIx1 of the group. The box is cut
into a 6 x 6 grid of 43.92 um tiles, and each of the 27 tiles in the L gets one kit in its middle, so
every cell lies within 22 um in x and in y of a group. Late fixes most often touch the APB
interface, the two configuration blocks, the RLS sequencer and the band controls, so each of these
gets a group of two kits at the centroid of its cells after global placement (six groups with two
bands). That makes

.. math::

   N = 27 \cdot 32 + 6 \cdot 64 = 1{,}248

spare gates, 189 tie-low and 33 tie-high cells, 1,470 cells in all. The floorplan check counts
1.11% of the 132,437 standard cells of the placed design, and utilization over the L is 0.545 at
placement. The cell bar of sign-off judges the synthesized netlist, which the spare cells do not
change.

Two spare inverters put in series after an APB holding register added 36.9 ps at SS (16.2 ps at
FF) to its read-data path with the spares of the ``apb`` group, about 4 um from the register, and
113.7 ps at SS (47.4 ps at FF) with those of the ``configtx`` group, about 20 um away with 45 um of
added wire (run ``spare_eco``, ``runs/spare_eco.rst``). The cost of a spare is mostly its wires. A
fix on a tx path with less slack than that takes the cells of the group nearest the path's cells, or
resizes a cell in place. The kit is RVT, so that it adds nothing to the SLVT share.

``flow/spares.tcl`` builds the groups in the global placement hook, after the scan stitch, so no
spare flop joins a chain. A group fills one line in each of the rows nearest its target, four rows
a kit, in free stretches between the tap cells, the controller regions and the other groups, and
its cells are fixed there. The legalizer and every later placement step work around them. Cells
and tie nets are marked dont_touch, so repair neither resizes nor buffers them, and the flops'
clock pins are on tie nets, so no clock tree reaches them. Names follow
``spare_<group>_<cell>_<n>``, tie nets ``spare_<group>_tie_<n>_low``. The groups and their places
are in ``reports/.../spare_cells.txt`` and in ``integration.rst``.

The tied flops have no clock. The sign-off's constrained and structure checks passed with
them (``runs/spares.rst``), so they need no listed exception.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed DEF and ``flow/config.mk`` in OpenROAD and
checks the following. It prints one line per item and a closing count, and exits non-zero on any
failure. ``make floorplan-check`` runs it on the placed design. ``make floorplan-check-negative``
runs it on a copy with five faults, and passes only if each is reported. In that copy the first
basis macro is turned to R0, the first clock gate outside the controllers has its test enable on
a controller's tie cell, the first lockup latch is bypassed by joining its input and output nets,
and the clock pin of the first spare flop is moved onto that latch's clock net. Its configuration has ``MAX_ROUTING_LAYER`` at M9. The balance item has been seen to fail
on the layout before the crossing chain, at a spread of 28.6% (``placement``).

The same script reads a final DEF with ``CHECK_STAGE=final``. Fill and decap cells are then left
out of the counts, and the utilization is printed on a ``NOTE`` line without being judged, since
the clock tree and repair add cells after placement (0.561 on the final layout of metal fix 1).
The spares that a metal fix has taken are named in ``CHECK_SPARES_USED`` and are checked as
connected, while all others stay tied. ``doc/own_checks.rst`` (Metal fix) gives the rules that run
it on the fix.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - outline
     - the die has exactly the six corners of the L
   * - notch
     - no placed instance reaches into the notch
   * - utilization
     - cells and macros over the core's L within 0.03 of 0.53
   * - halos
     - every macro has a halo of at least 1.0 um and no row inside it
   * - orientation
     - basis and register file macros in facing MY and R0 pairs, the basis pairs on the south
       edge of the lower-left quarter, the carrier delay MY on the west edge above the half
       line, error buffers and P in the lower-right quarter
   * - pin sides
     - every port on its edge and span as in the pin table
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is M7, and no signal pin, wire or via lies above M7
   * - scan chains
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, none ending on a synchronizer's first
       stage
   * - scan crossings
     - every change of clock tree along a chain passes a lockup latch named ``scan_lockup_*``,
       on the tree before the crossing and within 5 um of the flop after it, and no latch stands
       inside one tree
   * - scan balance
     - chain lengths within 10% of the longest
   * - clock gate test enable
     - SE of every clock gate outside ``u_clock_control`` comes from ``scan_en``, through
       buffers or inverter pairs only, and SE of the two controller gates is tied low
   * - spare cell count
     - ``spare_*`` cells make 0.75% to 1.25% of the standard cells
   * - spare groups
     - every group holds every cell of the kit, the upper and the east arm of the L each hold a
       group, and the groups of the APB interface, the configuration blocks, the sequencer and
       each band control lie within 15 um of the centroid of their logic
   * - spare cells apart
     - every spare cell is fixed and of its kit size, its inputs are on a tie cell of its own
       group, with no other cell on the net, its output is open, and no spare is in a chain
   * - spare cells in use
     - only with ``CHECK_SPARES_USED``: every spare named is in the layout, each of its inputs is
       on a driven net that no spare tie drives, and its output drives a load
