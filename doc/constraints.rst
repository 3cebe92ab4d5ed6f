Timing constraints
==================

Albacore-DUC is timed in three modes, each with its own SDC under
``constraints/``. Mission mode (``func.sdc``) runs the three functional
clocks. Scan shift (``shift.sdc``) runs every chain on ``scan_clk`` through
both clock controllers and the pclk test mux. At-speed capture
(``capture.sdc``) gives one or two fast pulses to the tx or obs domain through
its controller while the APB side runs on ``scan_clk``. Times are in ps and
loads in fF, as the ASAP7 Liberty files give them.

Each file stands alone. The flow copies the SDC that it reads into its
results folder, where a file sourced beside it would not be found, so the
parts that the modes share are repeated in each. Synthesis reads
``func.sdc``. Sign-off reads all three at the slow and the fast corner.
The sign-off script that they source is not shipped, so ``make handoff``
writes each mode again for the top-level team, with the script's reference
replaced by register clock pins of the final netlist that are never
optimistic against it at SS, TT and FF (``scripts/write_handoff_sdc.py``,
``doc/integration.rst``).

The layout flow reads a fourth file, ``flow.sdc``, which holds all four
clocks at once with ``scan_mode`` and ``scan_en`` free. The fast clocks and
``scan_clk`` then both reach every scan flop, so the shift paths get hold
repair in the same run as the mission paths, and no integrated clock gate has
an input held by case analysis (OpenSTA passes no rising edge through an ICG
whose enable is held at 1). ``scan_clk`` stands for shift there and is
logically exclusive with the functional clocks. The file takes the mission
budgets, the shift budget of the scan ports, the capture bound of ``scan_en``,
a bound of one shift period on ``scan_mode``, and the capture bound of one tx
period on the resets, which in scan mode reach the flops through the
synchronizer bypass. It also aims the clock pins at 50 ps of slew at SS.
Sign-off does not read it.

Clocks
------

Every clock is created on its port. The controllers and the clock gates
need no generated clocks, because each passes its input clock without
division or inversion. The one generated clock is ``scan_pclk`` in shift, on
the pclk test mux output (``u_clock_control.u_pclk_mux.u_cell/Y``), which
gives the APB side's scan clock a mean of its own (see Port budgets).

============  ============  ==========  ==================  =================  ==============
clock         port          period      setup uncertainty   hold uncertainty   modes
============  ============  ==========  ==================  =================  ==============
``tx_clk``    ``tx_clk``    1000        30                  8                  func, capture
``obs_clk``   ``obs_clk``   1333.3      40                  8                  func, capture
``pclk``      ``pclk``      10000       300                 8                  func
``scan_clk``  ``scan_clk``  10000       300                 8                  shift, capture
``scan_pclk`` pclk mux      10000       300                 8                  shift
============  ============  ==========  ==================  =================  ==============

The clocks are created ideal. The flow reads ``flow.sdc`` a second time after
the clock tree, with ``::clock_tree_built`` set to 1. Creating a clock again
makes it ideal, so the files then propagate every clock themselves.

Modes
-----

==========  ==============  ==============  ===============================================
mode        ``scan_mode``   ``scan_en``     also held
==========  ==============  ==============  ===============================================
func        0 at the port   0 at the port   ``scan_clk`` at 0
shift       1 at the port   1 at the port   ``pclk``, ``tx_clk`` and ``obs_clk`` at 0
capture     1 at the port   free            ``pclk`` at 0, controller mux selects at 0
==========  ==============  ==============  ===============================================

In shift the fast clocks reach only the pulse generators inside the two
controllers, and ``scan_en`` holds those idle. We hold both clock ports at 0
so that only ``scan_clk`` is timed, as the specification's limits ask.

In capture ``scan_en`` must stay a timed input, because it has to settle at
every flop before the first pulse. Holding it at the port would remove those
paths. Instead, the controllers' output muxes are held on their pulse path at
the mux cells' own select pins (``u_clock_control.u_tx_occ.u_mux`` and
``u_clock_control.u_obs_occ.u_mux``, pins ``u_select_inverter/A`` and
``u_cell/B2``). That keeps ``scan_clk`` out of the fast domains, and the
``scan_en`` port still reaches the scan enables of all flops.

Derates and port loads
----------------------

* Cells and nets carry 5% early and late derates in every mode.
* The three memory macros have a typical Liberty view only. Their cells carry
  10% instead, set on the library cells ``fakeram_256x128``,
  ``fakeregfile_128x64`` and ``fakeregfile_64x64``. Every figure that rests on
  these views is an estimate.
* Every input, clock ports included, is driven by ``BUFx2_ASAP7_75t_R``, and
  every output is loaded with 4 fF.

Port budgets
------------

A budget is the part of the clock period spent outside the block. Budgets
count from the mean clock arrival at the registers. The files take that
reference from ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which names
the register nearest the mean once the tree is built and the clock edge
before. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 10 10

   * - ports
     - clock
     - modes
     - input
     - output
   * - ``car_tdata``, ``car_tvalid``
     - ``tx_clk``
     - func, capture
     - 450
     - 
   * - ``dac_data``
     - ``tx_clk``
     - func, capture
     - 
     - 350
   * - ``obs_data_i``, ``obs_data_q``
     - ``obs_clk``
     - func, capture
     - 700
     - 
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata``, ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``
     - func
     - 4000
     - 4000
   * - the same APB ports
     - ``scan_clk``
     - capture
     - 4000
     - 4000
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - shift
     - 5000
     - 5000
   * - carrier, observation and DAC ports
     - ``scan_clk``
     - shift
     - 5000
     - 5000
   * - APB ports
     - ``scan_pclk``
     - shift
     - 5000
     - 5000

The tester drives ``scan_in`` and samples ``scan_out`` at the chip's pins on
``scan_clk``. We leave half of the 10 ns shift period outside the block for
pads, package and tester skew. The other half covers the wires between the
south edge and the chain heads and tails, which is far more than a block of
263.52 um needs.

While the chains shift, every scan flop in the block and in the top takes
its scan input, the tester holds the functional inputs and reads no
functional output, so no value crosses a functional port. The ports still
keep the scan budget rather than becoming asynchronous, because sign-off
keeps the hold check of a clocked port, and the budget bounds their wires.
The budget counts from the tree of the port's own registers, as in mission
mode. The mean of ``scan_clk`` is set by the tx tree, which suits the
carrier, observation and DAC ports. The APB registers sit behind the pclk
test mux, on a tree that ``scan_clk`` reaches about 110 ps (FF) to 170 ps
(SS) earlier. Counted from the tx tree, the APB outputs needed that much
hold that no receiver asks for, and the timers read it apart by up to 26 ps,
because each picks its own reference register and takes its arrival early
or late (``runs/port_hold.rst``). ``shift.sdc`` therefore names the mux
output ``scan_pclk`` and counts the APB ports from its mean. A clock defined
on a pin replaces in OpenSTA the clocks that arrive there, so the APB
registers and the lockup latch at the head of their chain see only
``scan_pclk``, whose latency still starts at the ``scan_clk`` port. Paths
between the two clocks are timed as one clock's. ``flow.sdc`` carries
``pclk`` and ``scan_clk`` through the same mux, so it counts the APB shift
budget from ``scan_clk`` at the register that ``at_mean_arrival pclk``
picks instead. In capture ``scan_clk`` reaches only the pclk branch, so its
mean already is that branch's. The APB side
runs on ``scan_clk`` in capture and keeps its functional budget there. The
specification's limits give budgets for the functional modes only, so the
sign-off configuration states the test-mode budgets itself.

Exceptions
----------

There is no false path on a whole path and no clock group in the mode files
(``flow.sdc`` has the one group above). Every crossing and
every asynchronous input keeps a ``set_max_delay -ignore_clock_latency`` bound
with ``set_false_path -hold``. Each exception in the files has its reason in a
comment above it.

Crossings
~~~~~~~~~

Clock-domain crossings are bounded clock to clock by one period of the
receiving clock. None of them is an at-speed path.

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - from
     - to
     - bound
     - scheme
   * - ``pclk`` (capture: ``scan_clk``)
     - ``tx_clk``
     - 1000
     - request toggle into a synchronizer, with address and data held until the acknowledge
   * - ``pclk`` (capture: ``scan_clk``)
     - ``obs_clk``
     - 1333.3
     - the same handshake to the obs side
   * - ``tx_clk``
     - ``pclk`` (capture: ``scan_clk``)
     - 10000
     - acknowledge, starting and far reset levels into synchronizers, with read data and status held
   * - ``obs_clk``
     - ``pclk`` (capture: ``scan_clk``)
     - 10000
     - the same from the obs side
   * - ``obs_clk``
     - ``tx_clk``
     - 1000
     - Gray-coded write count of the error buffer into a synchronizer
   * - ``tx_clk``
     - ``obs_clk``
     - 1333.3
     - sync and enable toggles into synchronizers, with the index and band words held beside them

The bound on the Gray-coded count also keeps the skew between its bits
under one tx period, which the code needs to deliver at most one changed
bit per sample. The error buffer words themselves cross inside the register
file macro, which has no arc between its write and read clocks.

Asynchronous and static inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These inputs have no input delay. Each is bounded from its port, and hold is
not checked.

.. list-table::
   :header-rows: 1
   :widths: 24 12 30 34

   * - input
     - mode
     - bound
     - reason
   * - ``tx_rst_n``, ``obs_rst_n``, ``presetn``
     - func
     - one period of its own clock, to that clock's flops
     - asserts asynchronously and is released through a two-flop synchronizer
   * - the same resets
     - shift
     - 10000 to ``scan_clk`` flops
     - synchronizers bypassed, changed by the tester between shift cycles
   * - the same resets
     - capture
     - 1000 to every flop
     - synchronizers bypassed, held by the tester through the capture pulses
   * - ``scan_occ_trigger``
     - all
     - 1000 to ``tx_clk`` flops, 1333.3 to ``obs_clk`` flops
     - asynchronous to the fast clocks and synchronized in each controller
   * - ``scan_occ_sel``, ``scan_occ_double``
     - all
     - as ``scan_occ_trigger``
     - set with the scan load and held until the next shift
   * - ``scan_en``
     - capture
     - 4000 to ``tx_clk`` flops, 5333.2 to ``obs_clk`` flops, 10000 to ``scan_clk`` flops
     - each controller waits four of its cycles with ``scan_en`` low before its first pulse
   * - ``scan_in``
     - func, capture
     - 1000
     - reaches only the chain heads' SI pins, and no flop takes SI
   * - ``scan_out``
     - capture
     - 1000
     - Repeats the chain tails. In func its gate on ``scan_mode`` holds it low, so it has no path.

The ``scan_en`` bound is the one that at-speed test rests on. A controller
counts four fast cycles with ``scan_en`` low before its pulse window opens,
and the controller's testbench asserts that wait. The SDC bounds ``scan_en``
to every fast flop by the same four periods, so the scan enables have
settled at the first pulse.

Sign-off configuration
----------------------

``signoff/albacore_duc.toml`` names the three modes with their files, the
test-mode budgets above, and the project's own memory models. Its crossing
entries follow the schemes above.

* The APB handshake levels, the far domains' released resets, the Gray-coded
  error counts and the tx-obs toggles are synchroniser crossings.
* The held access and response words and the held restart index and band
  words are qualified by those synchronizers.
* ``scan_occ_trigger`` is a synchroniser crossing, and ``scan_occ_sel`` and
  ``scan_occ_double`` are static.
* The resets are reset crossings in mission mode only. In the test modes the
  synchronizers are bypassed, so the resets have an entry of their own there.

The crossing search holds the scan inputs at 0 once the chains are stitched,
so ``scan_en`` and ``scan_in`` need no entry. Scan flops, chains and the two
lockup latches are listed as inserted by the layout flow, with ``scan_en`` and
``scan_mode`` held at 0 for the functional comparison.

The static drop is judged at the slow corner in mission mode. The supplies
are fed at bump sites, an assumption of the integration. Each supply has
bumps on its own 50 um lattice, the two lattices half a pitch apart and
anchored 15 um from the die's lower-left corner. Each bump feeds the M9
straps of its net under a 16 um pad, at five points 3.2 um apart along each
strap. The coordinates follow the power grid's strap positions, which count
from the core origin. ``scripts/bump_sources.py`` writes them from the final
DEF, and they are written again whenever the grid changes.

What was run
------------

These runs were made on commit ``61a3468``, before the layout was routed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - input
     - result
   * - ``signoff run --only lock,design``
     - the committed sources
     - passed
   * - ``signoff run --early``
     - a placed and stitched DEF of that commit (flow run to global
       placement, 166,761 cells)
     - SIGNOFF PARTIAL, with ``sdc``, ``constrained``, ``exceptions``,
       ``lock`` and the tap rule passing in all three modes at all three
       corners, in 15 minutes on four threads
   * - ``signoff run --only crossings,structure``
     - the same DEF
     - ``structure`` and every crossing entry passed but the mission-mode
       reset entry

The reset entry failed because synthesis mapped the reset synchronizer's scan
bypass to an OA222 with a consensus term, so ``scan_mode`` at 0 did not cut
the raw reset from the core flops. Commit ``1febd24`` builds the bypass from
kit cells (an inverter and an AO22), as ``clock_mux`` does, and the reset
entry passed in the crossing checks of the three runs below. Its row has
left ``signoff/pending``, which is now empty.

The routed layouts were judged later, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - run
     - layout
     - result
   * - ``signoff_first``
     - ``d0d878a``
     - Whole run. Crossings, parasitics and clocks failed only on pending
       rows written before the layout existed, with nothing under them.
       Setup was met in every mode, hold missed by 0.6 ps in shift at FF,
       and the drop was 7.2% on VDD.
   * - ``signoff_frozen``
     - ``4482ddb``
     - Whole run. Crossings, slack (every mode at SS, TT and FF),
       parasitics and clocks passed. The drop stayed open at 5.02% on VDD.
   * - ``closure_subset``
     - ``ad081a2``
     - Subset. Crossings, slack, parasitics and corners passed, and the
       drop was 1.95% on VDD and 1.53% on VSS. The clocks check did not
       finish.
