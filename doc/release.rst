Release 1.0
===========

Release 1.0 of Albacore-DUC is commit ``085bda5``, tagged ``v1.0``. It holds
the design that ``make signoff`` signed off on commit ``ea2c2ad``. The two
commits have the same RTL, constraints, flow, checks and sign-off
configuration. ``085bda5`` adds the run record, ``runs/signoff.csv``, the
updated notes and CI's job count.

Verdicts
--------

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
---------------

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
-----

``make handoff`` builds the views from a checkout of ``v1.0`` into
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
----------

From a clean checkout of ``v1.0``, with the tools of ``tools/README.rst``
installed and ``build/`` empty or a link to an empty folder::

    make signoff

It builds synthesis to GDS at 8 threads, the views, the own checks and the
whole sign-off run. On the machine of ``signoff_closure`` it took about 10
minutes to GDS and the views, and 2 h 28 min for the sign-off run at
``-j 3``.

Later commits on ``main`` add records and notes (the read-back of the
stand-alone constraints, ``runs/sdc_readback.rst``) and a trial of lighter
``scan_clk`` feed buffers, which was reverted (``runs/scan_feed_load.rst``).
The head builds the layout of ``v1.0``.
