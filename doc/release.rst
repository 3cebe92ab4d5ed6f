Releases
========

Release 1.1
-----------

Release 1.1 of Albacore-DUC is commit ``28dd492``, which adds the
records of run ``signoff_1_1`` to commit ``cae7d90``. It holds the layout that
``make signoff`` signed off on ``cae7d90``, from a fresh clone with an empty
build folder. The RTL is that of release 1.0. The commits after ``cae7d90``
change notes and records only, and a trial (``runs/tree_trunk.rst``) that
was reverted at once.

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* Stand-alone constraints. The files for the top counted each port budget
  from a fixed mean clock arrival, which read up to 38.5 ps optimistic in
  setup and 30.7 ps in hold against the project's own constraints. Each
  budget now counts from a named register clock pin of the final netlist,
  chosen so that it is never optimistic at SS, TT or FF. ``make
  handoff-readback`` is an own check in ``make signoff``: every port, in
  every mode at SS and FF, must agree within 1 ps or be pessimistic
  (``runs/sdc_readback.rst``).
* Port hold in shift. The APB ports counted from the mean of all
  ``scan_clk`` registers, on the tx tree, while the APB registers sit on the
  pclk tree, about 110 ps earlier at FF. Hold there rested on hold buffers
  and on how each timer reads a reference on another tree, so three timing
  sessions disagreed (+20.5, -5.6 and -4.0 ps). In shift the pclk test mux
  output is now a generated clock, ``scan_pclk``, and the APB ports count
  from its own mean (``runs/port_hold.rst``). The flow's constraints do the
  same with a reference pin. Every session now reads hold above zero.
* Clock feed. The ``scan_clk`` feed buffers at the pin are a BUFx12 for the
  tx controller and BUFx4 for the others, in place of three BUFx16f. The tx
  tree in shift keeps 13.0 ps in hand against the 350 ps limit, against
  0.2 ps in 1.0 (``runs/scan_feed_load.rst``, ``doc/clocking.rst``).
* Spare cells. 1,470 spare cells in 33 groups, 1.11% of the standard cells,
  cover both arms of the L, with groups of two kits beside the APB registers,
  the configuration blocks, the sequencer and the band controls. They are
  tied off, fixed, outside the chains, the trees and repair
  (``doc/floorplan.rst``, map in ``doc/integration.rst``).
* The two changes to the plan were reviewed (``doc/design_review.rst``,
  SR1 to SR8).

Verdicts
~~~~~~~~

============================================  =========================  ======================================
run                                           commit and build           verdict
============================================  =========================  ======================================
``make signoff`` (``signoff_1_1``)            ``cae7d90``, empty build   ``SIGNOFF PASS``, own checks all pass
``--release`` (``signoff_release_1_1``)       ``28dd492``, same build    ``SIGNOFF PASS``, 29 passed
============================================  =========================  ======================================

The run covers func, shift and capture at SS, TT and FF with extracted
parasitics (``runs/signoff_1_1.rst``). It passed 28 checks, and the own
checks passed in the same make run, the read-back of the stand-alone
constraints among them. The release run on ``28dd492`` passed every
check again and found each of the 17 recorded figures equal to its value in
``runs/signoff.csv`` (``runs/signoff_release_1_1.rst``).

Figures
~~~~~~~

===============================  ===============================================
figure                           result
===============================  ===============================================
setup, worst                     +28.0 ps (SS)
hold, worst                      +9.2 ps (FF), +26.9 ps (SS); 6,150 hold buffers
tx insertion, SS, derated        318.7 ps (func, capture), 337.0 ps (shift)
skew, worst tree                 49.1 ps
static drop                      VDD 1.67%, VSS 1.59%
power, workload at SS            62.9 mW (14.8 mW in the macros, estimate)
DRC, LVS, routing                no violation beyond the stock block's class
synthesized cells                117,110
placed standard cells            133,464 (1,470 spare, 11.10% SLVT)
===============================  ===============================================

What stays open
~~~~~~~~~~~~~~~

Nothing is on ``signoff/pending``.

* The tx tree in shift misses the project's aim of 335 ps by 2.0 ps. The
  change that meets it was signed off after the release (below).
* Two mutants are caught by the unit tests only, which the sign-off does not
  run.
* Macro timing, power and drop rest on typical-only views and are estimates.
* The corrected stand-alone constraints (below) were first built and checked
  within a ``make signoff`` on commit ``7e7fe36``, after the release. The
  sign-off command does not read them.

Views
~~~~~

The views are those of 1.0 (see below), built by ``make handoff`` and
checked in ``make signoff``. The stand-alone constraints now name register pins of
the final netlist and a generated clock, ``scan_pclk``, in shift. ``make
handoff-check`` matched the LEF and the nine models within 0.94 ps, and
``make handoff-readback`` found the stand-alone files nowhere optimistic in
the router's sessions.

After the release
~~~~~~~~~~~~~~~~~

Five pieces of work followed the release. The first two change neither the
layout nor anything that the sign-off reads. The third changes the layout,
the fourth is a metal fix over it, and the fifth changes the RTL.

* Stand-alone constraints. Read back in OpenROAD, the sign-off's timer, the
  files of 1.1 left 131 ports of shift unconstrained and were up to
  5.6 ps optimistic, because OpenSTA passes no rising edge through a clock
  gate held on by a case analysis with the kit's SEQ Liberty, and keeps one
  reference pin a port and clock. From commit ``d1125e5`` the files name one
  pin for both delays of a port group, widen a budget by any shortfall, and
  are checked in both timers: at most 0.15 ps optimistic and 11.2 ps
  pessimistic (``runs/sdc_readback.rst``). A top takes the stand-alone files
  from a build of that commit or later, which gives the same layout.
* Spare cells. A metal-only trial fix put two spare inverters into an APB
  register's read path on a copy of the final layout. It passed its
  metal-only, equivalence and routing checks and cost 36.9 ps at SS with the
  nearest group and 113.7 ps with one 20 um away (``runs/spare_eco.rst``).
* Tree trunks. From commit ``7e7fe36`` the top three levels below the tx and
  obs controllers take BUFx16f after the tree is built
  (``runs/tree_trunk.rst``). ``make signoff`` on that commit, from a fresh
  clone with an empty build folder, ended ``SIGNOFF PASS`` with every own
  check passing (``runs/signoff_1_2.rst``). The tx tree in shift is 328.4 ps
  at SS, under the aim of 335 ps, and worst setup is +21.9 ps, against
  +28.0 ps in 1.1. The release run has not been made on it, so
  this layout is not a release.
* Metal fix 1. ``VERSION`` gains ``METAL_REVISION`` in bits 15:8, 0 on the
  base layers of ``7e7fe36`` and 1 on the fix (``doc/eco.rst``). One spare
  AO22 is connected with M1 to M6 and V1 to V5, and every cell and every
  other layer stays as on the base. The base, rebuilt from a fresh clone,
  came out byte-identical to the ``signoff_1_2`` build. The fix has its own
  sign-off configuration, ``signoff/albacore_duc_metal1.toml``, and its own
  views. Its record is ``runs/metal_fix_1.rst``. Neither the base nor the fix
  has had a release run.
* RTL mends. A sync request takes the beat of its own cycle, a frame's first
  vector clears the applied-value ring, and the RLS engine takes a pair only
  with a basis index above every one used since the sync, with the band's
  ready flag always computed for the pair that the job takes (commits
  ``7d1115a`` and ``6cba684``). The layout was made anew by the same flow,
  and ``make signoff`` on commit ``330dff2`` ended ``SIGNOFF PASS`` with
  every own check passing (``runs/signoff_ready_pair.rst``). Metal fix 1
  does not apply to this layout. The release run has not been made on it.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``28dd492`` with ``build/`` empty, ``make signoff``
builds synthesis to GDS at 8 threads, the views, the own checks and the whole
sign-off run. It took about 12 minutes to GDS and the views, and
about 2 h 15 min for the sign-off run at ``-j 3``. Three builds of these flow
inputs on one machine gave byte-identical netlists, DEFs and SPEF
(``tools/README.rst``).

Release 1.0
-----------

Release 1.0 of Albacore-DUC is commit ``085bda5``. It holds
the design that ``make signoff`` signed off on commit ``ea2c2ad``. The two
commits have the same RTL, constraints, flow, checks and sign-off
configuration. ``085bda5`` adds the run record, ``runs/signoff.csv``, the
updated notes and CI's job count.

Verdicts
~~~~~~~~

============================================  =========================  ======================================
run                                           commit and build           verdict
============================================  =========================  ======================================
``make signoff`` (``signoff_closure``)        ``ea2c2ad``, empty build   ``SIGNOFF PASS``, own checks all pass
``--release`` (``signoff_release``)           ``085bda5``, same build    ``SIGNOFF PASS``, 29 passed
============================================  =========================  ======================================

Both runs cover func, shift and capture at SS, TT and FF with extracted
parasitics. The release run (``signoff_release``) built nothing, judged the
build of ``signoff_closure`` with the release bars, and found every recorded
figure of ``runs/signoff.csv`` again unchanged. ``runs/signoff_closure.rst``
and ``runs/signoff_release.rst`` hold the figures. The main ones:

===============================  ===============================================
figure                           result
===============================  ===============================================
setup, worst                     +19.4 ps (SS)
hold, worst                      +9.1 ps (FF), +25.1 ps (SS)
tx insertion, SS, derated        311.8 ps (func, capture), 349.8 ps (shift)
skew, worst tree                 52.3 ps
static drop                      VDD 1.95%, VSS 1.53%
power, workload at SS            63.5 mW (14.8 mW in the macros, estimate)
DRC, LVS, routing                no violation beyond the stock block's class
synthesized cells                117,101
placed standard cells            133,004 (12.77% SLVT)
===============================  ===============================================

What stays open
~~~~~~~~~~~~~~~

Nothing is on ``signoff/pending``. These points are met but carry no margin,
or are estimates:

* The tx tree meets the 350 ps insertion limit in shift by 0.2 ps. The
  ``scan_clk`` feed from the south edge to the inner corner already runs on
  M7 and costs about 38 ps more than ``tx_clk``'s. The aim of 320 ps is met
  in func and capture only. Lighter feed buffers at the pin gave 333.4 ps in
  a trial (``runs/scan_feed_load.rst``), which has not been through sign-off
  and is not in this release.
* Two mutants, ``obs_link.sv:79`` and ``rls_band_control.sv:157``, are caught
  by the unit tests only, which the sign-off does not run.
* The SRAM macros have a typical-only Liberty view, so macro timing, macro
  power and the drop at the macros are estimates.
* The stand-alone constraints are optimistic at the ports by up to 38.5 ps
  in setup at SS and 30.7 ps in hold at FF against the project's own, since
  they write the mean clock arrival as a fixed number
  (``runs/sdc_readback.rst``). ``doc/integration.rst`` gives the margin a top
  should keep.
* CI took 14.8 minutes beside a sign-off run. An idle run has not been timed.

Views
~~~~~

``make handoff`` builds the views from a checkout of ``085bda5`` into
``build/handoff/``, after the layout. ``make signoff`` builds them too and
checks them. None is committed.

=============================================  ===========================================
view                                           file
=============================================  ===========================================
GDS, top cell ``albacore_duc``                 ``albacore_duc.gds``
LEF abstract of the L                          ``albacore_duc.lef``
final netlist with scan                        ``albacore_duc.v``
parasitics per corner                          ``albacore_duc_ss.spef``, ``_tt``, ``_ff``
timing model per mode and corner (nine)        ``albacore_duc_<mode>_<corner>.lib``
stand-alone constraints per mode (three)       ``albacore_duc_<mode>.sdc``
pin order                                      ``albacore_duc_pins.txt``
=============================================  ===========================================

``make handoff-check`` compared them with the layout in ``signoff_closure``.
The LEF's 250 signal pins matched the final DEF in name, layer and position,
with 111 supply shapes on M9 and 244 obstructions. Each of the nine models
matched the flat timing of its mode and corner within 0.82 ps, against a
tolerance of 2 ps. ``doc/integration.rst`` says how the top-level team uses
the views.

Rebuilding
~~~~~~~~~~

From a clean checkout of ``085bda5``, with the tools of ``tools/README.rst``
installed and ``build/`` empty or a link to an empty folder::

    make signoff

It builds synthesis to GDS at 8 threads, the views, the own checks and the
whole sign-off run. On the machine of ``signoff_closure`` it took about 10
minutes to GDS and the views, and 2 h 28 min for the sign-off run at
``-j 3``.

Release 1.0 builds from its own commit as above. Release 1.1 changes the
layout, so later commits no longer build the layout of 1.0.
