Integration notes
=================

Albacore-DUC is one flat block, ``albacore_duc``, placed once per transmit
chain beside the transmit SerDes. These notes are for the top-level team:
what the block expects at its edges, what it assumes about the top, and what
the top receives. The figures of the views come from ``make handoff`` within
``make signoff`` on commit ``330dff2`` (run ``signoff_ready_pair`` in
``runs/``), which signed the block off. Release 1.1 (commit ``28dd492``) is
the last release. Its views come before the corrected stand-alone
constraints of ``d1125e5`` (``runs/sdc_readback.rst``), the clock tree change
of ``7e7fe36`` (``runs/tree_trunk.rst``) and the RTL mends since.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from a clean
checkout, after building the layout to GDS. None of them is committed.

=============================================  =============  ===================================================
file                                           size           contents
=============================================  =============  ===================================================
``albacore_duc.gds``                           171 MB         merged layout, top cell ``albacore_duc``
``albacore_duc.lef``                           53 kB          abstract of the L
``albacore_duc.v``                             19 MB          final netlist with the scan chains
``albacore_duc_ss.spef``, ``_tt``, ``_ff``     142 MB each    parasitics of the final layout
``albacore_duc_<mode>_<corner>.lib``           579 to 627 kB  timing model of one mode at one corner, nine files
                                                              (modes func, shift, capture; corners ss, tt, ff)
``albacore_duc_<mode>.sdc``                    8 to 10 kB     stand-alone constraints of one mode, three files
``albacore_duc_pins.txt``                      20 kB          pin order
=============================================  =============  ===================================================

The GDS holds the nine SRAM macros as the kit provides them. The kit's
``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeregfile_64x64`` have
LEF and Liberty views but no layout, so the GDS has an empty cell of each
name, placed nine times. The top's merge must put the real macro layouts in
those cells.

The kit's extraction rules hold one model, a typical one. The three SPEF
files are therefore one extraction of the final layout with those rules,
written under each corner's name. Only the cells change between corners.

Each timing model was written in a session of its own, with only that
corner's Liberty loaded, from the mode's constraints without
``set_driving_cell``. With several corners loaded, the fast model takes the
slow clock-to-output, and the driving cell would be counted into every arc.
The macros have a typical view only, which every corner uses.

The constraints in ``constraints/`` source a helper of the sign-off
installation that is not shipped. ``scripts/write_handoff_sdc.py`` writes
each mode's file again with every variable, loop and helper call resolved,
grouped by clock and interface, with the reason above every exception. The
port budgets there count from register clock pins of the final netlist (see
Timing at the boundary).

Views of metal fix 1
~~~~~~~~~~~~~~~~~~~~

Metal fix 1 rewires one spare cell in M1 to M6 over the base layers of the
signed-off layout (``signoff/albacore_duc_metal1.toml``). ``make
metal-fix-handoff`` writes its views with the rules of the base, from the
fix's final layout in ``build/flow/results/asap7/albacore_duc/metal1/``, to
``build/eco/metal1/handoff/``. The file names, the cell name and the way each
view is made are those of the base. The top takes the fix's GDS, netlist,
SPEF, models and stand-alone constraints in place of the base's.

The fix must not change what the top routes to, so its LEF and pin order
must equal the base's (``make metal-fix-lef-compare``, ``own_checks.rst``).
The top can keep the base's abstract.

We ran ``make metal-fix-handoff``, ``metal-fix-lef-compare``,
``metal-fix-handoff-check`` on commit ``2e16d4b``, and
``metal-fix-handoff-readback`` with its bad inputs on ``c5e1b88``, which
adds only the bad-input rules. The base's views there were written on
``3ffeb8a``.

* The LEF and the pin order of the fix were byte for byte the base's, and
  so was the unclipped abstract that the router wrote.
* Every arc of the nine models agreed with the flat timing of the fix's
  layout within 0.70 ps (func, shift and capture at SS), as the base's did
  in ``signoff_1_2``.
* The three stand-alone constraint files differed from the base's only in
  the commit named in their second line, so the fix's reference pins and
  budgets are the base's.
* Read back on the fix's layout at SS and FF, the stand-alone files were
  at most 0.27 ps optimistic (OpenROAD) and 10.30 ps pessimistic (the
  router's timer) at a port, the base's figures of ``signoff_1_2``, and the
  worst slack under the project's constraints was not below zero.
* Writing the views took 21 min 50 s, with four sessions at a time. The
  read-back took 53 min with four sessions at a time, where six ran out of
  memory beside other runs.

Placement and outline
---------------------

The block is an L in a 263.52 um box. The upper-right quarter, x and y from
131.76 um to 263.52 um, is the notch, left for the transmit SerDes. The
outline is derived in ``floorplan.rst``. The SerDes abuts the two inner
edges of the notch, the vertical one at x = 131.76 um and the horizontal one
at y = 131.76 um, and the DAC lanes, ``tx_clk`` and ``tx_rst_n`` leave there
within 20 um of the inner corner, so its wires to them are short.

The LEF describes the L by two OVERLAP rectangles and has no obstruction over
the notch on any layer. Every layer of the block is blocked over the L: the
base layers and M1 to M8 by two rectangles each, and M9 by the pieces of the
supply straps outside the bump pads (see Power). The Pad layer is left to the
top. The ASAP7 technology LEF has its OVERLAP layer commented out, so a top
that reads the LEF must declare a layer of type OVERLAP, or drop those two
rectangles and take the L from the obstructions.

Spare cells
-----------

The layout holds 1,470 spare cells in 33 groups for fixes in metal only
(``floorplan.rst``, Spare cells). Each is fixed in the rows, its inputs and
the flip-flops' clock pins are held low by a TIELOx1 of its own group, the
set and clear of its DFFASRHQNx1 are held high by the group's TIEHIx1, and
its output is open. No spare is in a scan chain or on a clock tree. A fix
cuts a tie connection in metal and wires the cell in, as
``flow/spare_eco_trial.tcl`` does on a copy of the layout
(``runs/spare_eco.rst``). Cells are named
``spare_<group>_<cell>_<n>``, tie nets ``spare_<group>_tie_<n>_low`` and
``spare_<group>_high_0_out``.

The table gives each group's place as the mean of its cells' origins, the
logic it serves and its cells by type. For a grid group the logic named is
the block that owns most named cells within 10 um of the group. The table is
printed by ``python3 scripts/spare_map.py`` from the final DEF of run
``signoff_ready_pair`` (``runs/signoff_ready_pair.rst``), and must be printed
again whenever the layout changes.

=============  ============  ===============================================  =====  ===  ===  =====  ====  =====  =====  ====  ===  ====  ===  ====
group          x, y (um)     near                                             cells  inv  buf  nand2  nor2  aoi22  oai22  ao22  dff  dffr  tie  high
=============  ============  ===============================================  =====  ===  ===  =====  ====  =====  =====  ====  ===  ====  ===  ====
``apb``        152.2, 116.4  APB interface (``u_apb_regs``)                   74     12   8    12     12    6      4      6     2    2     9    1
``band0``      197.0, 78.2   band 0 control (``gen_band[0].u_band_control``)  74     12   8    12     12    6      4      6     2    2     9    1
``band1``      197.3, 80.1   band 1 control (``gen_band[1].u_band_control``)  74     12   8    12     12    6      4      6     2    2     9    1
``configobs``  182.9, 99.3   obs configuration (``u_config_obs``)             74     12   8    12     12    6      4      6     2    2     9    1
``configtx``   159.1, 94.7   tx configuration (``u_config_tx``)               74     12   8    12     12    6      4      6     2    2     9    1
``sequencer``  167.8, 37.5   RLS sequencer (``u_rls_engine.u_sequencer``)     74     12   8    12     12    6      4      6     2    2     9    1
``g00``        21.7, 21.8    grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g01``        21.7, 65.7    grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g02``        21.7, 109.7   grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g03``        21.7, 153.6   grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g04``        21.7, 197.4   grid, mostly ``gen_band[1].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g05``        21.7, 241.4   grid, mostly ``u_carrier_upconverter``           38     6    4    6      6     3      2      3     1    1     5    1
``g10``        65.6, 21.8    grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g11``        65.6, 65.7    grid, mostly ``gen_band[0].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g12``        65.6, 109.7   grid, mostly ``gen_band[0].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g13``        65.6, 153.6   grid, mostly ``gen_band[1].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g14``        65.6, 197.4   grid, mostly ``gen_band[1].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g15``        65.6, 241.4   grid, mostly ``u_carrier_upconverter``           38     6    4    6      6     3      2      3     1    1     5    1
``g20``        109.5, 21.8   grid, mostly ``gen_band[1].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g21``        109.5, 65.7   grid, mostly ``gen_band[1].u_basis_generator``   38     6    4    6      6     3      2      3     1    1     5    1
``g22``        109.5, 109.7  grid, mostly ``gen_band[1].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g23``        109.0, 153.6  grid, mostly ``gen_band[1].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g24``        109.5, 197.4  grid, mostly ``gen_band[1].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g25``        109.5, 241.4  grid, mostly ``u_carrier_upconverter``           38     6    4    6      6     3      2      3     1    1     5    1
``g30``        153.4, 21.8   grid, mostly ``u_rls_engine.u_sequencer``        38     6    4    6      6     3      2      3     1    1     5    1
``g31``        153.4, 65.7   grid, mostly ``gen_band[1].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g32``        153.4, 109.7  grid, mostly ``u_config_tx``                     38     6    4    6      6     3      2      3     1    1     5    1
``g40``        197.3, 21.8   grid, mostly ``u_rls_engine.u_mac``              38     6    4    6      6     3      2      3     1    1     5    1
``g41``        197.3, 65.7   grid, mostly ``u_rls_engine.gen_band[1]``        38     6    4    6      6     3      2      3     1    1     5    1
``g42``        197.3, 109.7  grid, mostly ``gen_band[0].u_cancel_synth``      38     6    4    6      6     3      2      3     1    1     5    1
``g50``        241.2, 21.8   grid, mostly ``gen_band[0].u_obs_frontend``      38     6    4    6      6     3      2      3     1    1     5    1
``g51``        241.2, 65.7   grid, mostly ``gen_band[1].u_obs_frontend``      38     6    4    6      6     3      2      3     1    1     5    1
``g52``        241.2, 109.7  grid, mostly ``gen_band[1].u_obs_frontend``      38     6    4    6      6     3      2      3     1    1     5    1
all                          33 groups                                        1470   234  156  234    234   117    78     117   39   39    189  33
=============  ============  ===============================================  =====  ===  ===  =====  ====  =====  =====  ====  ===  ====  ===  ====

Pins
----

``albacore_duc_pins.txt`` lists each signal pin's name, edge, order along
the edge, layer and centre, from the final DEF. Horizontal edges count from
west to east and vertical edges from south to north. Pins on vertical edges
are on M4, pins on horizontal edges on M5, 0.24 um long. Pins on the notch's
edges are 0.12 um wide, the rest 0.024 um.

=================  =====  ========================================================================
edge               pins   ports, in order
=================  =====  ========================================================================
west               65     ``car_tdata[0]`` to ``[63]``, ``car_tvalid``, ending 4 um below the top
north              83     ``presetn``, ``pclk``, ``apb_sel``, ``apb_enable``, ``apb_write``,
                          ``apb_addr``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
notch vertical     16     ``dac_data[0]`` (I, nearest the corner) to ``dac_data[15]``, 1 um apart
notch horizontal   18     ``tx_clk``, ``tx_rst_n``, then ``dac_data[16]`` (Q) to ``dac_data[31]``
south              68     ``scan_in[15]`` to ``[0]``, the scan controls, ``scan_clk`` at x =
                          131.76 um, ``scan_out[0]`` to ``[15]``, then ``obs_clk``,
                          ``obs_rst_n``, ``obs_data_i``, ``obs_data_q``
=================  =====  ========================================================================

The router holds the notch as an obstruction and reports each of the 34
notch pins as touching it; the sign-off checker, which reads the die as
drawn, finds none.

Clocks and insertion
--------------------

Every clock enters on its own pin and reaches its registers through the
clock controllers in ``u_clock_control`` (``clocking.rst``).

============  ==========  ===================================  ==========================================
clock         period      pin                                  source at the top
============  ==========  ===================================  ==========================================
``tx_clk``    1000 ps     notch horizontal edge, first pin     the SerDes clock, from beside the corner
``obs_clk``   1333.3 ps   south edge, east half                the observation receiver's clock
``pclk``      10 ns       north edge                           the APB interconnect's clock
``scan_clk``  10 ns       south edge, below the inner corner   the tester, through the chip's scan pad
============  ==========  ===================================  ==========================================

Each timing
model carries the insertion of its clock pins as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, tables over the pin's input slew. They hold
the earliest and latest clock arrival over every register and macro clock
pin that the clock reaches in the mode, as the timer's clock latency report
gives it, without derate. For ``pclk`` these are the 97 flip-flops behind
the pclk test mux, and the macros lie inside the ``tx_clk`` range. The top
derates them as its own cells. The clock pins have no ``clock_latency``
attribute, so a top clock tree builder that balances against a block must
read these arcs.
At an input slew of 0, rising edge, in ps:

==========  =========  =============  =============  =============
mode        clock pin  SS             TT             FF
==========  =========  =============  =============  =============
func        tx_clk     235.7 - 283.8  182.9 - 218.8  155.1 - 186.4
func        obs_clk    180.4 - 210.7  141.6 - 162.5  121.3 - 136.8
func        pclk       149.6 - 167.1  120.6 - 134.8  105.6 - 117.8
shift       scan_clk   143.5 - 307.8  111.5 - 239.0  94.7 - 204.4
capture     tx_clk     234.8 - 283.8  182.2 - 218.8  154.3 - 186.4
capture     obs_clk    179.6 - 210.7  140.9 - 162.5  120.6 - 136.8
capture     scan_clk   143.5 - 159.9  111.5 - 124.8  94.7 - 105.9
==========  =========  =============  =============  =============

The port budgets count from a register near the mean arrival. The mean is
taken over the clock's rising-edge flip-flops, without macros and clock
gates, each at the midpoint of its early and late arrival, in the views'
sessions (``flow/handoff_views.tcl``) without the driving cell. The
constraints' derates stay in and nearly cancel in the midpoint. ``pclk`` in
func, ``scan_pclk`` in shift and ``scan_clk`` in capture are measured at the
same 97 flip-flops behind the pclk test mux, and ``scan_clk`` in shift at the
flip-flops of the tx and obs trees. The means are:

==========  =========  =====  =====
mode        clock      SS     FF
==========  =========  =====  =====
func        tx_clk     261.7  172.6
func        obs_clk    197.1  129.8
func        pclk       159.9  110.7
shift       scan_clk   278.7  185.7
shift       scan_pclk  153.2  99.2
capture     tx_clk     261.3  172.3
capture     obs_clk    196.7  129.5
capture     scan_clk   153.2  99.2
==========  =========  =====  =====

Both tables are those of the views of ``signoff_ready_pair``. The 1.0
stand-alone constraints (``tests/fixtures/handoff_1.0``) hold the means of
the 1.0 layout (``pclk`` 156.7 ps at SS).

In shift ``scan_clk`` passes all three controllers, so its range spans the
pclk tree's registers (from 143.5 ps) to the tx tree's (307.8 ps). The chains
cross trees only through the two lockup latches, so the tester needs no
balance there. The clock tree check of ``clocking.rst`` counts the BUFx2
that the constraints put on every pin, and it derates, so it reads more than
the models (tx_clk in func at SS: 253.2 to 304.4 ps without derate, against
235.7 to 283.8 ps here).

The neighbours that must be balanced against these figures are these:

* The SerDes samples ``dac_data`` on ``tx_clk``. Its capture flops should see
  ``tx_clk`` about 262 ps (SS) after the pin, so that the 350 ps output
  budget holds as planned. The carrier source on the west edge launches
  ``car_tdata`` and ``car_tvalid`` on the same clock, with 450 ps of budget
  from the same reference.
* The observation receiver launches ``obs_data_i`` and ``obs_data_q`` on
  ``obs_clk``, balanced to about 197 ps (SS).
* The APB master on ``pclk`` has 4.0 ns each way and needs no balance
  beyond the mean of 160 ps (SS).
* The tester drives ``scan_clk``. Its 5.0 ns budgets leave the balance
  free.

Timing at the boundary
----------------------

Budgets count from the clock arrival at a register near the mean of the
block's registers. The project's constraints pick that register in each
timing session, so it is a different one at SS, TT and FF, and in the router
and OpenROAD. Each port delay of a stand-alone file names one register clock
pin of the final netlist instead (``-reference_pin``), the same one for the
maximum and the minimum delay of a port group, since OpenSTA keeps one
reference pin a port and clock:

* maximum input delays count from the pin's late arrival, minimum input
  delays from its early arrival;
* output delays do the same with the common clock path of the reference and
  the registers that drive the ports included, since the timer gives that
  path back (CRPR) on output checks.

Where the pin is early or late against the project's pick at a corner, in
either timer, the budget of that delay is widened by the shortfall, rounded
up to 0.1 ps. Of all pins the one with the least pessimism after that is
taken. The head of each file lists the pins, the widening and the largest
pessimism left at each corner. As with the project's constraints, the timer
derates the arrival at a reference pin and counts the clock port's driving
cell into it.

Read back on the signed-off layout in the router and in OpenROAD (``make
handoff-readback``, record ``runs/sdc_readback.rst``), every port's worst
setup and hold slack at SS and FF under the stand-alone file is within 1 ps
of the project's or below it, in both timers. The read-back is an own check
of ``make signoff``. In ``signoff_ready_pair`` they read at most 0.53 ps
optimistic, and pessimistic by at most 1.6 ps at the
inputs, 14.7 ps at the DAC outputs, 5.3 ps at the APB outputs and 21.3 ps at
the scan outputs.

With the kit's SEQ Liberty, OpenSTA passes no rising edge through an ICG
cell whose SE or ENA a case analysis holds at 1, and leaves the registers
behind it untimed, in shift every gated register. Time the block flat with
copies of the SEQ files that ``scripts/clock_gate_liberty.py`` writes, which
drop the condition of that one arc, as the sign-off does.

=============================  =====================  ====================
ports                          clock                  budget
=============================  =====================  ====================
``car_tdata``, ``car_tvalid``  ``tx_clk``             450 ps in
``dac_data``                   ``tx_clk``             350 ps out
``obs_data_i``, ``_q``         ``obs_clk``            700 ps in
APB                            ``pclk``               4.0 ns in and out
scan ports                     ``scan_clk`` (shift)   5.0 ns in and out
=============================  =====================  ====================

The top uses the files in one of two ways:

* With the Liberty models. A model's arcs already hold the block's clock
  latency and its internal paths, so the file's clocks and case analysis
  apply, and its port budgets are the block's budget at its pins. The
  reference pins lie inside the block, where a model has no pin, so the port
  delays are read as budgets and not loaded.
* With the netlist and the SPEF, timed flat. The file applies as it is, and
  the reference pins resolve in the netlist. OpenROAD read the three files
  on the final DEF and SPEF without an unresolved name.

Every input is assumed to be driven by a BUFx2 and every output to see 4 fF.
``obs_clk`` and ``pclk`` are asynchronous to ``tx_clk`` and to each other.

A timing model holds the register checks and delays at each port, and no
delay bound and no exception with ``-through`` or ``-to``. The bounds on the
resets, the clock controller inputs, ``scan_en`` in capture and the scan
data in func and capture are ``set_max_delay -ignore_clock_latency`` in the
constraints, and the clock-domain crossings likewise. A top that times the
block by its models alone sees those ports' plain register checks, and it
must add the bounds from the stand-alone constraints.

The views were checked against the layout (``make handoff-check``,
``own_checks.rst``). Every port arc of every model agrees with the flat
timing of the final layout in its mode and corner within 2 ps, at an input
slew of 0 and a load of 4 fF. In ``signoff_ready_pair`` the largest
difference was 0.83 ps.

Scan
----

``scan_mode`` selects the test clocks and bypasses the reset synchronizers.
It changes only while ``scan_en`` is low, and shift starts no earlier than
4 ns after it rises. ``scan_en`` changes only while ``scan_clk`` is low.

``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. The 16 chains hold
27,290 scan flops (24,778 tx, 2,432 obs, 80 pclk):

========  ===================  =========  ===========================================
chains    clock trees          flops      lockup latch
========  ===================  =========  ===========================================
0 to 5    tx                   1,705
6 to 13   tx                   1,706
14        obs, then tx         1,706      ``scan_lockup_14_0``, obs to tx
15        pclk, then obs       1,706      ``scan_lockup_15_0``, pclk to obs
========  ===================  =========  ===========================================

Every scan flop has only an inverted output, so a chain of odd length
(1,705) delivers its input inverted and one of 1,706 does not. In shift
every flop runs on ``scan_clk`` through the two clock controllers and the
pclk test mux. Each lockup latch runs on the clock of the last flop of the
first tree. It is transparent while that clock is low and holds the flop's
output through the high half of the shift period, which covers the skew
between trees.

At-speed capture runs one domain at a time through its clock controller.

1. With the scan load, set ``scan_occ_sel`` (0 for tx, 1 for obs) and
   ``scan_occ_double`` (one or two pulses). Both enter the controllers
   without a synchronizer and must hold until the pulses are out.
2. Bring ``scan_en`` low.
3. Raise ``scan_occ_trigger``. The named controller synchronizes it, arms
   and waits until it has seen ``scan_en`` low on four consecutive edges of
   its own clock. It then gives one or two whole functional pulses, one
   period apart, at least seven fast periods after the trigger rises and six
   after ``scan_en`` falls. The other controller gives none.
4. Return the trigger low before the next capture, since only a rising
   edge arms a controller.

The fast clocks must run throughout capture. ``scan_clk`` clocks the pclk
side through the test mux in capture as in shift.

Resets
------

Each reset may be applied alone and is asserted asynchronously. The domain's
core reset is released on the second rising edge of its clock after the pin
rises, so the clocks must run. The minimum low times come from the other
domains, which see a reset through two-flop synchronizers (``interface.rst``).

==============  ========================  =======================================
pin             minimum low time          reason
==============  ========================  =======================================
``tx_rst_n``    32 ``tx_clk`` cycles      three pclk periods, so the APB side
                (32 ns)                   always sees it
``obs_rst_n``   24 ``obs_clk`` cycles     as for ``tx_rst_n``
                (32 ns)
``presetn``     4 ``pclk`` cycles         its own synchronizer and the handshake
                (40 ns)                   state
==============  ========================  =======================================

A reset of ``obs_rst_n`` alone leaves the DAC output running and the weights
held. After it, and after every sync, software must measure and rewrite each
band's loop-correction word before updates resume (the specification's Loop
correction section). Until then the band's updates are held, and
``BAND_STATUS`` says why. In scan mode the synchronizers are bypassed and
the core resets follow the pins.

Power
-----

The block has one supply pair, VDD and VSS, with a mesh on M8 and M9 and
signals on M1 to M7 only. The LEF's supply pins are on M9 where the bumps
land: each bump pad of 16 um lies over three M9 straps of its net, and the
pieces of those straps under the pad form one port. VDD has 21 such ports
and VSS 16. The rest of the M9 straps is obstruction.

The drop analysis assumed one bump lattice per rail at a 50 um pitch, the two
lattices half a pitch apart, VDD anchored 15 um and VSS 40 um from the
die's lower-left corner. Each bump feeds its straps at five points 3.2 um
apart under the pad (``scripts/bump_sources.py``). A top that places the
bumps differently must repeat the drop analysis.

The block's own static drop limit is 3% per rail. In a hierarchy the drops
of the levels add, so the top must hold its own drop within what is left of
the chip's total after the block's. In ``signoff_ready_pair`` (commit
``330dff2``) the block used 1.52% on VDD (9.6 mV), 51% of its limit, and
1.37% on VSS (8.6 mV), 46% of it. The top can count on the remaining 1.48 and
1.63 points only where its bumps sit as assumed above.

Estimates
---------

The three SRAM macros have a typical Liberty view only, used at every corner
with a 10% derate in place of 5%. Every figure that rests on them is an
estimate:

* internal timing through the macros at SS and FF, and so the block's own
  setup and hold closure there,
* the clock arrival at the macros' clock pins,
* the macros' power, and so the drop at the macros and the block's power of
  63.1 mW at the workload (14.8 mW of it in the macros, ``signoff_ready_pair``).

The models and the view check use the same macro views, so the check cannot
show an error in them.

What is not signed off
----------------------

The block is signed off (``signoff_ready_pair``, ``SIGNOFF PASS`` in all
three modes at SS, TT and FF). The release run has not been made on a commit
of this layout; release 1.1 had one (``signoff_release_1_1``). The shift
insertion of the tx tree meets 350 ps by 10.1 ps. The sign-off does not
cover the following:

* The views: the sign-off command does not judge them. Only the project's own
  check compares them with the layout. The GDS view is a copy of the file
  that the sign-off's DRC and LVS read. The LEF was not read by a top-level
  router.
* The SPEF rests on the kit's typical extraction rules at every corner.
* The stand-alone constraints. Their read-back is an own check and is held
  to the project's constraints as read in the router's and OpenROAD's
  sessions on the hand-off SPEF, not in the sign-off's own sessions.
