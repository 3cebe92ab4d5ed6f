Own checks
==========

Several targets of Albacore-DUC are not measured by the sign-off command, so
we check each of them with a short script of our own:

* No control output may be unknown after reset.
* Every flop and macro on ``tx_clk`` and ``obs_clk`` must be clocked through
  its clock controller.
* At most 32% of the standard cells may be SLVT.
* Every scan chain must shift.
* Each clock tree must stay within 350 ps of insertion and 80 ps of skew in
  every mode.
* The hand-off views must agree with the layout they were written from.
* The stand-alone constraints must never be optimistic at a port against the
  project's own.
* A metal fix must keep the base's LEF and pin order.

Each script fails when it cannot run, and each has a make rule that feeds it
a bad input and passes only when the check fails on it. The floorplan and
scan targets, with the utilization over the L, are held by the floorplan
check of ``flow.mk``, and the clock controllers by their testbench under
``tests/occ``. Flat timing across a hierarchy does not apply, because the
block is one level.

======================================  ============================================  ========================================
make rule                               check                                         bad input
======================================  ============================================  ========================================
``xcheck``                              four-state simulation of the RTL after reset  ``xcheck-negative``
``xcheck-netlist``                      the same on the final netlist                 ``xcheck-netlist-negative``
``controller-coverage NETLIST=...``     clock walk on a netlist or DEF                ``controller-coverage-negative``
``vt-share DEF=...``                    cell count on a DEF or netlist                ``vt-share-negative``
``scan-shift NETLIST=...``              chain trace and shift simulation              ``scan-shift-negative``
``clock-tree``                          insertion and skew per tree, mode and corner  ``clock-tree-negative``
``handoff-check``                       hand-off LEF and models against the layout    ``handoff-check-negative``
``handoff-readback``                    port slacks, stand-alone against own SDC      ``handoff-readback-negative``
``metal-fix-floorplan-check``           floorplan and spare items on the fix's DEF    ``metal-fix-floorplan-check-negative``
``metal-fix-scan-shift``                ``scan-shift`` on the fix's netlist           ``metal-fix-scan-shift-negative``
``metal-fix-clock-tree``                ``clock-tree`` on the fix's DEF and SPEF      ``metal-fix-clock-tree-negative``
``metal-fix-handoff-check``             the same two on the views of metal fix 1      ``metal-fix-handoff-check-negative``
``metal-fix-handoff-readback``          and its layout                                ``metal-fix-handoff-readback-negative``
``metal-fix-lef-compare``               LEF and pin order of the fix against the      ``metal-fix-lef-compare-negative``
                                        base's
``metal-fix``                           the fix's router markers against the base's   ``metal-fix-markers-negative``
``base-compare BASE_REFERENCE=...``     the base's netlists, DEF and GDS against an   ``base-compare-negative``
                                        earlier build
======================================  ============================================  ========================================

``NETLIST`` defaults to the flow's synthesized netlist and ``DEF`` to its
placed layout, ``1_2_yosys.v`` and ``3_place_gp.def`` under
``build/flow/results/asap7/albacore_duc/base/``. OpenROAD cannot read the
flow's own databases, so the layout is taken as DEF. The rules build
neither input, so a missing file fails the check. ``xcheck-netlist`` reads
``6_final.v`` from the same folder, or the file given as ``XCHECK_NETLIST``.
Logs go to ``build/checks/`` and ``build/xcheck/``.

Four-state reset check
----------------------

The testbench ``tests/xcheck/xcheck_tb.sv`` runs the RTL with the macro
models under ``models/`` and the kit's cell models for the clock gate and
mux cells. Every register starts unknown. The bench holds the block in
mission mode and drives an input unknown wherever the specification has the
block ignore it.

=====================================================  =======================================================
inputs                                                 drive
=====================================================  =======================================================
``tx_clk``, ``obs_clk``, ``pclk``                      running at 1000, 1333.3 and 10000 ps, each with its first
                                                       rising edge at a phase drawn from the seed
``tx_rst_n``, ``obs_rst_n``, ``presetn``               low from time zero for their minimum lengths (see
                                                       Resets in the specification), then high
``scan_mode``, ``scan_en``, ``scan_clk``               low
``scan_in``, ``scan_occ_sel``, ``scan_occ_double``,    unknown throughout, since the controllers' pulse logic is
``scan_occ_trigger``                                   held clear in mission mode
``car_tdata``, ``car_tvalid``                          unknown throughout, since ``CONTROL.enable`` stays low
``obs_data_i``, ``obs_data_q``                         unknown throughout
``apb_sel``, ``apb_enable``                            unknown until ``presetn`` rises, then low outside reads
``apb_addr``, ``apb_write``, ``apb_wdata``             unknown outside reads, ``apb_wdata`` always
=====================================================  =======================================================

After all three resets have ended, the APB stays idle for 3000 ``tx_clk``
cycles. Then every tx register that depends on no data input is read in
each band, with ``OBS_STATUS``, an unmapped address, an unaligned address and
the first band above ``NUM_BANDS``. That gives 36 reads with two bands and 48
with three. ``OBS_SAMPLE`` follows the unknown observation input and
``OBS_INDEX`` has no reset value, so neither is read. The run ends 200
cycles later.

======================================  ==========================================  ===================================
output                                  sampled                                     from
======================================  ==========================================  ===================================
``dac_data``, ``scan_out``              every falling ``tx_clk`` edge               the fourth ``tx_clk`` rise after
                                                                                    ``tx_rst_n`` rises
``apb_ready``, ``apb_slverr``           every falling ``pclk`` edge                 the fourth ``pclk`` rise after
                                                                                    ``presetn`` rises
``apb_rdata``                           falling ``pclk`` edges with ``apb_ready``   as above
                                        high
======================================  ==========================================  ===================================

The run passes when no sample of these outputs is X or Z, each has been
sampled at least once, and every read has seen ``apb_ready`` within 64
``pclk`` cycles. The bench then prints ``xcheck: 6 passed, 0 failed`` and
exits with 0. Each read's data and error are written to the log. The runs
below are ``make xcheck`` and ``make xcheck-negative`` on the RTL of commit
``cce20fa``.

============================  =====  ==========  ============  =====  ======
run                           bands  tx samples  pclk samples  reads  result
============================  =====  ==========  ============  =====  ======
seed 1                        2      6268        623           36     pass
seed 2                        2      6362        632           36     pass
seed 3                        2      6283        624           36     pass
seed 4                        3      7276        724           48     pass
bank select without reset     2      6268        623           36     fail
============================  =====  ==========  ============  =====  ======

For the bad input, ``xcheck-negative`` removes the reset of the weight bank
select in a copy of ``weight_banks.sv`` under ``build/xcheck/negative/``.
The select reaches no output until a weight is read, and the check failed
there as intended. ``apb_rdata`` was first unknown at 4469.4 ns, on the first
weight read, and 8 of the 36 read samples were unknown.

The check does not cover the following.

* RTL simulation takes the ``else`` branch of an ``if`` on an unknown
  condition, so it can hide an unknown that the gates would pass on. The
  netlist run below covers this.
* Every reset is asserted at time zero together with the others. A reset of
  one domain alone, a reset in mid-traffic and writes are left to the
  register unit test and the top-level testbench.
* Scan mode and the at-speed capture are not run.

Final netlist
~~~~~~~~~~~~~

``xcheck-netlist`` runs the same bench on the flow's final netlist with the
kit's functional cell models and no delays. The kit has models for RVT cells
only, so the LVT and SLVT cells take copies with the suffix changed. The
bench is compiled with ``GATE_NETLIST`` defined, which leaves the band count
off the instance, and ``NUM_BANDS`` is set to the number of bands found in
the netlist. ``albacore_pkg`` gives the register addresses and the models
under ``models/`` stand in for the macros. Every flop and latch starts
unknown, the scan flops, which have no reset, the latches of the 205 clock
gates and the two lockup latches among them. Seeds 1 to 3 run each time, and
the rule fails when any run exits with an error, ends without the summary
line or reports a failed item.

The runs below are ``make xcheck-netlist`` and its bad input, recorded in
commit ``c2e9f45``, on the final netlist of a flow run of commit ``5e9445f``
(149,126 instances). Each run took 3.6 to 4.6 s to compile and run, with the
simulator's build on three threads, and the rule about 13 s for the three
seeds.

==============================  ==========  ============  =====  ===============================  ======
run                             tx samples  pclk samples  reads  unknown output                   result
==============================  ==========  ============  =====  ===============================  ======
seed 1                          6268        623           36     ``scan_out``, every sample       fail
seed 2                          6362        632           36     ``scan_out``, every sample       fail
seed 3                          6283        624           36     ``scan_out``, every sample       fail
``CARRIER0_FREQ`` bit 0 held    6268        623           36     ``scan_out``, ``apb_rdata`` on   fail
                                                                 the ``CARRIER0_FREQ`` read
==============================  ==========  ============  =====  ===============================  ======

``dac_data``, ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` were known at
every sample of the three seeds. Eleven bits of ``scan_out`` were unknown
from the first sample to the last, in seed 1 (the other seeds were not
split by bit). Bits 0, 1, 2, 7 and 10 were known throughout, and bit 15 was
known in 11 of 6268 samples.

In the netlist each ``scan_out`` pin is driven through a buffer by the last
flop of its chain, which the stitch picks by placement. In mission mode that
flop holds design data, and eleven of the sixteen are data registers that
the design leaves without reset or that follow an unknown input. Their
unknown state is real and not an effect of the models. In silicon these
flops power up at random, and the pins show that data.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - bit
     - last flop of the chain
     - why it stays unknown after reset
   * - 3
     - ``gen_band[1].u_basis_generator.u_decimator.gen_comb[0].ring[1][3][7]``
     - The comb and integrator rings have no reset and restart from zero on a
       sync. No sync comes while ``CONTROL.enable`` is low.
   * - 8
     - ``gen_band[1].u_basis_generator.u_decimator.gen_comb[3].ring[0][3][20]``
     - as bit 3
   * - 9
     - ``gen_band[1].u_basis_generator.u_decimator.comb[3][2][17]``
     - as bit 3
   * - 11
     - ``gen_band[0].u_basis_generator.u_decimator.gen_comb[2].ring[3][3][23]``
     - as bit 3
   * - 12
     - ``gen_band[0].u_basis_generator.u_decimator.gen_integrator[0].ring[3][3][22]``
     - as bit 3
   * - 14
     - ``gen_band[0].u_basis_generator.u_decimator.gen_comb[0].ring[2][0][15]``
     - as bit 3
   * - 4
     - ``gen_band[0].u_cancel_synth.gen_ring[3].value[36]``
     - A ring entry without reset, behind a clock gate that opens only while
       basis vectors run.
   * - 5
     - ``gen_band[1].u_cancel_synth.anti_sample[4]``
     - No reset. It loads from the cancellation sums, which follow the
       decimators of bit 3.
   * - 6
     - ``gen_band[0].u_basis_generator.u_products.base_a_n[7]``
     - No reset, and never loaded, since its clock gate opens only when a beat
       reaches its stage.
   * - 13
     - ``u_rls_engine.u_sequencer.gen_pi[4].product_re[19]``
     - No reset. Its operands come from the P matrix and history memories,
       which read unknown words until written.
   * - 15
     - ``gen_band[0].u_obs_frontend.u_decimator.integrator_n[1][1][10]``
     - Reset, then integrates ``obs_data_i`` and ``obs_data_q``, which the bench
       holds unknown.

The RTL run cannot show this, because the RTL ties ``scan_out`` to zero and
the chains exist only after the stitch, which replaces the pins' driver. The
stitch (``flow/scan_stitch.tcl``) therefore drives each pin through a
two-input AND cell, ``scan_out_gate_<i>``, whose second input is
``scan_mode``, so that ``scan_out`` reads zero outside test mode as in the
RTL. ``scan_mode`` is static in test, so the shift is unchanged, and the
chain trace of ``scripts/scan_chain_trace.py`` passes the cell only where its
second input carries ``scan_mode`` through buffers or pairs of inverters. A
buffer drives each pin from its gate, as for every other port. On the final netlist
of a flow run of commit ``f21d17c``, the first with the gate, all three seeds
passed with every output known at every sample
(``xcheck: 6 passed, 0 failed``, 26 s for the rule).

In seed 1, no clock gate latch was unknown 10 ns after the checks began,
when 18,159 of the 27,565 flops and latches were unknown. At 3 us, with
``tx_clk`` high, no clock pin of a flop, latch or macro was unknown, and 591
of the flops that synthesis built with a synchronous reset were. Of these,
560 obs integrators, 28 bits of ``u_obs_link.obs_sample`` and
``u_carrier_input.port_valid`` follow inputs
that the bench holds unknown. The two ``u_cancel_synth.applied_first`` bits
have no reset in the RTL and sit behind a clock gate that opens only on a
vector start. The lockup latch ``scan_lockup_14_0`` is unknown because it
follows the last obs flop of chain 14, and it drives only the scan input of
the next flop.

The models add no unknown of their own here. In a small case with one scan
flop and one clock gate, the scan flop took ``D`` exactly while ``SE`` was 0
and ``SI`` unknown, and the clock gate passed a known clock while its enable
was known. With an unknown enable it gave an unknown clock, as the real cell
would give a pulse or none.

For the bad input, ``xcheck-netlist-negative`` runs
``tests/xcheck/hold_register.py`` on the netlist. It rewires the data pin of
the flop of ``u_config_tx.carrier0_register[0]`` to the flop's own output
through a new inverter, so that the register keeps the value it starts with
and never takes its reset. The bench writes no register, so the copy differs
from the good netlist in the reset alone. The run failed as intended with
``apb_rdata`` first unknown at 3489.4 ns, on the read of ``CARRIER0_FREQ``,
which returned ``0x0000000X``. The rule also asks for that line, so the
``scan_out`` finding alone cannot make it pass. The same break of the weight
bank select of band 0, the bad input of the RTL run, reached no output in the
netlist. Reset clears both banks, so the select chooses between two zero
words and the and-or cells of the read mux give zero.

A missing netlist and a netlist cut off in mid-file each failed the rule, the
first before the simulator ran and the second with a compile error and no
summary line.

The netlist run does not cover the following.

* It runs without delays, so glitches and races on the gated clocks are not
  seen. The enable timing of the clock gates is left to the timing analysis.
* The resets, scan mode and the reads are as in the RTL run above.

Clock controller coverage
-------------------------

``scripts/check_controller_coverage.tcl`` reads a flat netlist in OpenSTA,
or a netlist or DEF in OpenROAD, with the SS Liberty of the three threshold
voltages and the macros. For each of ``tx_clk`` and ``obs_clk`` it follows
the clock forward from the port's net through every cell that has no
register clock pin, which takes in buffers, inverters, the clock mux cells
and the clock gates. It stops at register clock pins, which are flop and
latch clocks and the macros' clock pins, and it does not pass the
controller's output. That output is the net driven by the controller's mux
cell (``u_clock_control.u_tx_occ.u_mux.u_cell`` and the same under
``u_obs_occ``), which is ``clk_out`` of the controller.

A register clock pin reached on this walk is an offender unless its instance
belongs to the controller itself, whose pulse logic runs on the raw clock. A
second walk from the controller's output counts the register clock pins
behind it.

The check passes when there is no offender, both controller outputs are
found, each has at least one register behind it, and the script ends with
``PASS controller coverage``. It lists every offender by pin.

=========================================  =========  ==========  =========  =========  ======
netlist                                    tx behind  obs behind  own flops  offenders  result
=========================================  =========  ==========  =========  =========  ======
flow trial, synthesized                    29352      2798        22         0          pass
flow trial, placed with scan flops         29352      2798        22         0          pass
placed, one tx flop on the raw ``tx_clk``  29351      2798        22         1          fail
own synthesis, as DEF in OpenROAD          29162      2776        22         0          pass
=========================================  =========  ==========  =========  =========  ======

The flow had not yet written to its default folder, so these runs read the
netlists of a trial run of the flow through placement on commit ``cce20fa``,
under ``build/flow/trial/``. The last row is a netlist made earlier under
``build/checks/`` with the project's synthesis script (commit ``ab4b4fc``),
read as a DEF to run the OpenROAD path. For the bad input,
``controller-coverage-negative`` connects the clock pin of the first flop of
``u_config_tx`` in a copy of the netlist to the ``tx_clk`` port. On the placed netlist the check named
``u_config_tx.access$_SDFF_PP0_/CLK`` and failed.

The check does not cover the following.

* A register whose clock pin is tied, undriven or on another clock
  (``pclk``, ``scan_clk``) is never reached, so it is not reported.
* A clock that reaches a data pin is not followed further.
* A hierarchical netlist is not read. The controller's cell is not found
  there, so the check fails.

The check has also run after the clock tree, on the final layouts of
``routed`` (commit ``fa66807``, table below), ``signoff_frozen`` (commit
``4482ddb``, 27,250 register clock pins) and ``closure_subset`` (commit
``ad081a2``, 27,255 clock pins), with no offender on any of them.

SLVT share
----------

``scripts/check_vt_share.tcl`` reads a DEF, or a Verilog netlist, with the
kit's LEF views in OpenROAD and counts the instances by LEF class and master
name. The standard cells are those of class ``CORE``, with tie and antenna
cells. Well taps (``CORE WELLTAP``), fill and decap cells (``CORE
SPACER``) and the macros (``BLOCK``) are left out and counted apart. A cell
is SLVT when its master name ends in ``_SL``. The check prints the share and
passes at 32% or less.

============================================  ==============  ==============  ====  ====  ======
input                                         standard cells  SLVT            taps  fill  result
============================================  ==============  ==============  ====  ====  ======
flow trial, ``3_place_gp.def``                170368          14655 (8.60%)   8597  0     pass
flow trial, ``3_place.def``                   170387          14668 (8.61%)   8597  0     pass
``3_place_gp.def``, every third cell swapped  170368          66560 (39.07%)  8597  0     fail
test DEF with fill                            157307          10391 (6.61%)   5070  150   pass
test DEF, every third cell swapped            157307          59363 (37.74%)  5070  150   fail
============================================  ==============  ==============  ====  ====  ======

The flow trial rows are of the trial run on commit ``cce20fa`` above, and
the test DEF rows of commit ``ab4b4fc``. ``vt-share-negative`` makes its bad
input from the DEF it is given by swapping every third LVT or RVT standard
cell to its SLVT twin, which raises the share above a third whatever it was
before. The flow places no fill before routing, so a test DEF was made from
the earlier netlist under ``build/checks/``, with OpenROAD's tap cell
insertion and 150 fill and decap instances added by hand, to see the cells
left out.

The check does not cover the following.

* It counts cells and does not weigh them by area or leakage.
* The placed layout is its default input. Repair after the clock tree and
  routing can add SLVT cells, so the figure must be taken again on the
  routed DEF.

The share and the clock walk on the final layout of run ``routed`` (commit
``fa66807``) gave these figures.

================================================  ==========================
figure                                            ``routed``
================================================  ==========================
SLVT share                                        15,792 of 150,234 standard
                                                  cells (10.51%)
taps and fill cells left out                      7,540 and 165,347
register clock pins behind the controllers        24,811 tx and 2,439 obs
controller flops on the raw clocks                22
offenders                                         none
================================================  ==========================

Scan shift simulation
---------------------

The check runs in two parts. ``scripts/scan_chain_trace.py`` traces every
chain in the netlist from its scan input to its scan output, through buffers,
inverters and lockup latches, and compares the flop count, latch count,
inversion, head and tail with the chain report that the stitch writes, and
that no scan flop is left off a chain. The bench ``tests/scan/scan_shift_tb.sv``
then simulates the whole netlist with the kit's cell models and no delays,
with scan mode and scan enable high, resets inactive and functional clocks
low. It shifts a separate pseudo-random stream into each of the 16 chains
for twice the longest chain plus 32 cycles of ``scan_clk``. Each chain's
length and polarity are measured as the smallest shift that explains every
output from then on. A chain passes when these match the chain report, with
an inverted output when the length is odd, since every scan flop has only
QN. An unknown or wrong output after the chain has filled fails the chain.

All 16 chains passed on the final netlists of ``routed`` (commit
``fa66807``, 1,704 and 1,705 cycles), ``signoff_frozen`` (commit ``4482ddb``)
and ``closure_subset`` (commit ``ad081a2``). The negative run drops one flop
from chain 5 and leaves one scan input of chain 11 undriven. Recorded in
commit ``e2d4e65`` on the layout of commit ``6729595``, the first of the
``routed`` record, it reported chain 5 one cycle short with the wrong
polarity and chain 11 unknown from the cycle it fills, while the other 14
passed. That netlist of about 131,800 instances compiled and ran in about
3 s.

The check does not cover the following.

* It runs without delays, so shift timing and hold are left to the timing
  analysis of shift mode.
* Capture and the controllers' pulses are not exercised here.
* It rejects falling-edge scan flops, of which the design has none.

Clock tree check
----------------

``scripts/check_clock_tree.tcl`` reads the final DEF and its SPEF (or, for an
earlier stage, estimates the wires with M5's values) in one session per mode
and corner, with the mode's constraints and the derates removed. A tree is
everything behind one controller. For each tree it takes the earliest and
latest clock arrival at the register clock pins, and the arrival at every
macro clock pin, read off the path to one of that pin's data inputs.
Insertion is the latest arrival times the 5% late derate, and skew the
spread. In shift, where ``scan_clk`` passes all three controllers, each tree
is measured alone, with the other two controllers' output cells disabled.
The check fails on an insertion over 350 ps, a skew over 80 ps, a clock
without a latency report or a macro pin without an arrival.

The open timer found no path through the macros in a DEF written by the
router, so the check runs in the router's timer (``tools/clock_tree.mk``).
``clock-tree-negative`` moves the clock pin of one carrier input register
from its leaf net onto the tx controller's output net, a whole tree early,
and runs the check on that DEF in func at SS with estimated wires. It must
see the check fail on the tx skew. It did on commit ``9378833``, with the
moved register at a depth of 0. The figures of the routed design are in
``doc/clocking.rst``. The check does not judge slew, which the sign-off clock
check does.

Hand-off views
--------------

``scripts/check_views.py`` compares the views of ``make handoff`` with the
final layout. ``make handoff-check`` first runs ``scripts/port_timing.tcl``
in the router's timer, one session for each mode and corner, on the final
database with the corner's SPEF. That session reads the mode's constraints
without port delays, driving cell, delay bounds and exceptions with
``-through`` or ``-to``, which is what a timing model holds, and sets the
clocks' uncertainty to 0. It then times every input from 0 against each
clock. Setup is the period less the worst slack over all path groups,
recovery checks included, and hold the negative of the worst hold slack,
both with the derates. With the derates removed, as a model's delays carry
none, it takes the latest and earliest arrival at every output and each
clock's earliest and latest register latency.

The comparison passes when:

* the LEF has every signal pin of the final DEF and no other, each with one
  shape on the same layer and within 0.5 nm of the same rectangle,
* every VDD and VSS shape of the LEF is on M9 and inside an M9 strap of its
  net,
* no obstruction but the OVERLAP shapes reaches into the notch, and the
  OVERLAP and each of M1 to M8 cover the area of the L,
* every model has the cell ``albacore_duc`` and every signal pin with the
  layout's direction,
* every arc of a model has its flat figure and every flat figure its arc,
  for setup, hold, the late and early clock-to-output delay and the minimum
  and maximum clock tree path, and each pair agrees within 2 ps. A model is
  read at an input slew of 0 and, for outputs, at the pin's own capacitance
  plus the block's load of 4 fF, by linear interpolation in its table.

It prints one line per view and ``PASS views``, or one ``FAIL`` line per
fault and exits non-zero. A view or flat figure that is missing or cannot be
parsed is a fault.

``make handoff-check`` passed on the views of the layout built from commit
``5e9445f``, as recorded in commit ``fd8d93e``, and again in ``make signoff``
on commit ``ea2c2ad`` (``signoff_closure``).
The largest difference comes from the interpolation over the output load.

================================  ==============================  ==============================
figure                            ``5e9445f``                     ``ea2c2ad``
================================  ==============================  ==============================
signal pins matched               250                             250
supply shapes matched             111                             111
figures compared per model        481 (func), 483 (shift),        449 (func), 483 (shift),
                                  486 (capture)                   486 (capture)
largest difference                1.05 ps (func, SS)              0.82 ps (func, SS)
time of the nine timing sessions  66 s on four threads            not recorded
================================  ==============================  ==============================

The same branch, exported into an empty folder and run as ``make handoff
handoff-check THREADS=4`` with an empty build folder, synthesized and laid out
the design again, wrote the views and passed in 13 min 41 s (recorded in
commit ``1e4c35b``). Its netlist, SPEF,
LEF, pin order and models were byte for byte those above, and the GDS
differed only in the date stamps of its library and cell records.

``handoff-check-negative`` reuses that flat timing. Its bad input moves the
LEF pin of ``dac_data[5]`` 1 um up the notch edge and raises the setup of
``car_tvalid`` in the func model at SS by 20 ps, and it passes only when
the check fails on exactly those two. It did::

    FAIL lef: pin dac_data[5] is M4 131.520 139.720 131.760 139.840, the layout has M4 131.520 138.720 131.760 138.840
    FAIL albacore_duc_func_ss: setup car_tvalid to tx_clk is -22.25 ps in the model and -42.25 ps flat
    FAIL views: 2 faults

The check failed once on the real views as well. Its first version took the
first path group's worst path, the recovery checks of the far-reset
synchronizers, where the models take the worst over all groups. Resets and
``scan_en`` in shift and capture then differed by up to 960 ps, and the
check was mended to sort the paths by slack.

The check does not cover the following.

* The GDS is copied from the flow and not compared with the LEF, beyond its
  top cell, which was read once with KLayout.
* A model's tables are compared at one slew and load only.
* The check reads the same macro views as the models.
* The stand-alone constraints are not compared by this check, but by the
  read-back below. They were first read back at SS in the router's timer on
  the final layout of ``5e9445f``,
  each in a session of its own. Every file read without an error and left no
  negative total slack. Setup agreed with the project's constraints (worst
  +18.00 ps in func), while hold came out worse by design of the early
  figure, as ``doc/integration.rst`` says (func +3.98 ps against +43.37 ps, and
  -1.81 ps on ``car_tdata[61]`` in shift).

Stand-alone constraints
-----------------------

``make handoff-readback`` times the final layout with its SPEF in the
router's timer at SS and FF, once under each mode's own constraints and once
under its stand-alone file, one session each (``scripts/sdc_readback.tcl``).
Each session writes the worst setup and hold slack from every input and to
every output, clock ports aside. ``scripts/check_sdc_readback.py`` then
passes when, in every mode and at both corners:

* each port with a path under one file has one under the other,
* the stand-alone slack is at most 1 ps above the project's, for setup and
  for hold.

It prints a table per port group (carrier in, DAC out, observation in, APB
in, APB out, scan in, scan out, resets and test controls) with the highest
and lowest difference, then ``PASS sdc readback``, or one ``FAIL`` line per
port and check with both figures. A missing, truncated or unparsed read-back
or a port in no group is a fault. ``handoff-readback-negative`` runs the
stand-alone files of release 1.0 (``tests/fixtures/handoff_1.0``) against the
project's read-backs and must see the check fail on ``car_tdata[0]`` in setup
in func at SS and on ``apb_slverr`` in hold in shift at FF. Results are in
``runs/sdc_readback.rst``.

Metal fix
---------

The metal-fix rules below belong to the layout of commit ``7e7fe36``. They are
kept in ``eco/metal1/`` and ``tools/eco/``, which the ``Makefile`` does not
read, and they run as described at commit ``5bcbaa5`` (``doc/eco.rst``).

Metal fix 1 (``make metal-fix``) connects the spare AO22 ``spare_configtx_ao22_5`` in a copy of
the base's final database, the flow variant ``metal1``. ``make metal-fix-checks`` runs three own
checks on the fix's final files in ``build/flow/results/asap7/albacore_duc/metal1/``. A failing
check does not stop the others, and the rule ends with the list of those that failed. It first
brings the fix up to date with ``make metal-fix``. The single rules build none of their inputs, so a
missing file fails the check.

==================================  ==============================================================
make rule                           how the fix is checked
==================================  ==============================================================
``metal-fix-floorplan-check``       ``scripts/check_floorplan.tcl`` on ``6_final.def`` with its
                                    wires, ``CHECK_STAGE=final``, and the spares in use taken from
                                    the ``spare`` lines of ``metal_fix.txt`` in the fix's reports
``metal-fix-scan-shift``            ``scan-shift`` on ``6_final.v``, with the base's chain report
                                    ``scan_chains.txt``, since the fix changes no scan net
``metal-fix-clock-tree``            ``clock-tree`` on ``6_final.def`` and ``6_final.spef``, logs
                                    in ``build/checks/clock_tree/metal1/``
==================================  ==============================================================

The floorplan check had read only the placed DEF, and it stopped on a final one. Its routing layer
item asked the database for a wire's shapes, a method that a wire does not have, so it ended with
an error on the first routed net. It now reads each wire with the database's wire decoder, which
takes about a minute for the 142,573 wired nets of the fix. On the final layout the chain trace
then broke off on ten of the 16 chains, because the repair after the clock tree puts longer runs
of buffers and inverters on them (six between ``scan_in[0]`` and its first flop), where the trace
looked four cells deep. It now looks 16 deep, as the search for ``scan_mode`` already did. With
``CHECK_STAGE=final`` the fill and decap cells are left out, and the utilization is printed on a
``NOTE`` line and not judged, since the target holds at placement and a final layout also holds
the clock tree and the repair buffers. The fix moves no cell, which sign-off's frozen layers check.
The base's ``floorplan-check`` and ``floorplan-check-negative`` printed the same lines as before
the change.

A spare named in ``CHECK_SPARES_USED`` must have every input on a driven net that no spare tie
drives, and its output must drive a load. Every other spare is held to its group's ties as before.
A spare flop used with its set or clear left on the group's tie-high would fail this item.

The figures below are from the fix's layout of a build whose content stamps match commit
``0fd781d``, with the rules and scripts of the commit that adds them, each run on four cores
(``CLOCK_TREE_JOBS=2`` for the clock tree).

==================================  =========================================================  ======
make rule                           result                                                     time
==================================  =========================================================  ======
``metal-fix-floorplan-check``       33 passed, 0 failed, utilization 0.561 as a note            92 s
``metal-fix-scan-shift``            16 of 16 chains traced and shifted, 1,704 and 1,705         21 s
                                    cycles
``metal-fix-clock-tree``            every mode and corner passed, worst insertion 328.4 ps      78 s
                                    and skew 50.9 ps at SS
==================================  =========================================================  ======

The scan and clock tree figures are those of the base layout, as expected for a fix that touches
neither the chains nor the trees. The checks passed::

    PASS signals up to M7: 0 pins or nets above it in 142573 wired nets
    PASS spare cells apart: 1469 fixed at kit size, inputs on their group's ties, outputs open, none in a chain, 0 faults
    PASS spare cells in use: 1 of 1 listed found, inputs on driven signal nets off the ties, outputs driving loads, 0 faults
    33 passed, 0 failed
    scan_shift: 16 passed, 0 failed
    PASS clock tree capture slow

Bad inputs
~~~~~~~~~~

``metal-fix-floorplan-check-negative`` writes a copy of the fix's DEF with
``tests/metal_fix/retie_spares.py``, which puts the inputs of the spares in use back on a tie of
their group, takes their outputs off their nets and lifts the first wire of the first output net
to M8. The rule also checks the good DEF with no spare listed. It passes only if the first run
fails on the tie, the open output and the wire, and the second on the connected spare. It did::

    FAIL signals up to M7: 1 pins or nets above it in 142573 wired nets {metal_fix_version wired on M8}
    FAIL spare cells in use: 1 of 1 listed found, ..., 5 faults {spare_configtx_ao22_5/A1 is on the tie spare_configtx_tie_0_low} ... {spare_configtx_ao22_5/Y is open}
    31 passed, 2 failed
    FAIL spare cells apart: 1470 fixed at kit size, ..., 9 faults {spare_configtx_ao22_5/A1 shares _119578_ with _210137_} ...
    31 passed, 1 failed

``metal-fix-scan-shift-negative`` and ``metal-fix-clock-tree-negative`` run the base's bad inputs
on the fix's files. The scan run dropped one flop of chain 5 and left one scan input of chain 11
open, and both the trace and the bench failed on exactly those chains
(``scan_shift: 14 passed, 2 failed``). The clock tree run moved the clock pin of
``u_carrier_input.beat_valid`` onto the tx controller's output and failed with
``FAIL skew tx_clk func slow: 246.9 ps over 80``. The same bad DEF through ``clock-tree`` with
``CLOCK_TREE_JOBS=2`` failed in all six sessions, and a missing DEF failed as well.

``make metal-fix-checks`` ran the three checks and printed ``metal fix checks failed: none``. Run
with a chain report that does not exist (``METAL_FIX_SCAN_CHAINS``), it still ran the other two to
their end and printed ``metal fix checks failed: metal-fix-scan-shift``.

The checks do not cover the following.

* Only one spare is in use. A fix with spares in series, one driving another, is allowed by the
  rule but has not been run.
* The utilization of the final layout is not judged.
* The equivalence of the fix to its RTL, its timing and the frozen layers are left to the fix's
  sign-off configuration (``signoff/albacore_duc_metal1.toml``).

Metal fix views
---------------

``make metal-fix-handoff-check`` and ``make metal-fix-handoff-readback`` run
the two checks above on the views of ``make metal-fix-handoff`` and the fix's
final layout, with ``HANDOFF_RESULTS`` and ``HANDOFF_DIR`` set to the fix's
folders. Their bad inputs are the base's, made from the fix's views.

``scripts/compare_lef.py`` compares the fix's LEF and pin order with the
base's (``make metal-fix-lef-compare``). It reads both LEF files statement by
statement and passes when:

* the lines before the macro, the macro's name and its statements (``SIZE``
  among them) are the same,
* the pins come in the same order, with the same direction and use and the
  same ports, each with its shapes on the same layers in the same order and
  within 1e-6 um,
* the obstructions are the same shapes on the same layers in the same order,
* every row of the pin order file (pin, edge, place along the edge, layer,
  centre and direction) is the same.

It prints a summary of each file and ``PASS lef compare``, or one ``FAIL``
line per difference (the first 20 of each file) and ``FAIL lef compare: N
differences``. A file that is missing or cannot be parsed is a difference.
``metal-fix-lef-compare-negative`` makes three bad inputs from the base's
views and must see the compare fail on each. It did on commit ``2e16d4b``::

    FAIL lef: pin 173 in order is dac_data[5] in the fix, dac_data[4] in the base
    FAIL lef: pin 174 in order is dac_data[4] in the fix, dac_data[5] in the base
    FAIL lef compare: 2 differences
    FAIL lef: pin dac_data[5] is M4 RECT 131.52 139.72 131.76 139.84 in the fix, M4 RECT 131.52 138.72 131.76 138.84 in the base
    FAIL lef compare: 1 differences
    FAIL pin order: row notch_vertical 5 is dac_data[5] output notch_vertical 5 M4 at 131.640 137.772 in the fix, dac_data[4] output notch_vertical 5 M4 at 131.640 137.772 in the base
    FAIL pin order: row notch_vertical 6 is dac_data[4] output notch_vertical 6 M4 at 131.640 138.780 in the fix, dac_data[5] output notch_vertical 6 M4 at 131.640 138.780 in the base
    FAIL lef compare: 2 differences

The first input has the pin blocks of ``dac_data[4]`` and ``dac_data[5]`` in
each other's place in the file, the second ``dac_data[5]`` 1 um up the notch
edge, and the third the two pins' names exchanged in the pin order.

On the real pair the compare passed, and both files were byte for byte the
base's (``doc/integration.rst``, Views of metal fix 1).

================================  ==================================================
figure                            metal fix 1 on ``2e16d4b``
================================  ==================================================
LEF                               252 pins with 361 shapes, 244 obstruction shapes
pin order                         250 signal pins, each row the same as the base's
view check, signal pins           250 against the fix's DEF, 111 supply shapes on M9
view check, figures per model     449 (func), 483 (shift), 486 (capture)
view check, largest difference    0.70 ps (func, shift and capture, SS)
read-back, stand-alone less       +0.00 to -10.30 ps (router's timer), +0.27 to
project slack                     -8.50 ps (OpenROAD), ``PASS sdc readback`` in both
bad inputs of the view check      both faults found (``FAIL views: 2 faults``)
and the read-back                 1.0 files: ``FAIL sdc readback: 1400 faults``
================================  ==================================================

The compare does not cover the following.

* The GDS of the fix is not compared with the base's outside the fix. The
  sign-off's frozen-layer check holds the base layers and M7 to M9.
* It reads the views only. That the fix's abstract and pins come from the
  fix's layout is held by ``metal-fix-handoff-check``.
