Whole sign-off run on the closure layout
========================================

``make signoff`` on commit ``ea2c2ad`` in a fresh clone with an empty build
folder, 8 threads. Its layout gives the figures of the closure layout of
``ad081a2`` (the same cell count, clock trees and slack). The commits between
them remove the unused trunk hook, drop a bound on ``scan_out`` from the func
constraints, extend two own checks (scan chains through the ``scan_mode``
gate, macro clock pins in the controller coverage), and change documents,
records and the default thread count. The
make command built synthesis to GDS and the hand-off
views in about 10 minutes, ran every own check on the final layout, and then
``signoff run signoff/albacore_duc.toml --record -j 3`` in 2 h 28 min (DRC
and the mutants took the longest). It wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS albacore_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks and sign-off failed: none

Every check ran in all three modes at SS, TT and FF with extracted
parasitics. ``record`` is not applicable on the run that writes the file:
it wrote 17 figures and compared none.

Sign-off figures
----------------

=====================================  ==========================================================
figure                                 ``ea2c2ad``
=====================================  ==========================================================
setup, worst over modes and corners    +19.4 ps (func and capture, SS)
hold, worst over modes and corners     +9.1 ps (FF, every mode); +25.1 ps at SS
static drop                            VDD 1.95% (12.3 mV), VSS 1.53% (9.6 mV)
power, workload at SS                  63.48 mW, 14.81 mW of it in the macros
DRC                                    0 violations beyond the stock block's class, 258 rules
LVS                                    0 opens of 144,088 nets, 0 shorts
routing                                0 router violations, opens or shorts; 760,671 um of wire
bench, gate-level bench                15 of 15; 18 of 18 (synthesized and final netlists)
coverage                               99.70% of lines, 99.47% of branches
mutants                                27 of 30 (90%), 16 of 20 in control logic (80%)
netlist against RTL                    1,402 of 83,354 points rest on 20,000 random cycles
synthesized cells                      117,101 (27,358 registers)
=====================================  ==========================================================

The port skew at the port registers was at most 7.1 ps on ``tx_clk`` (limit
50 ps), and the clock slew at most 30.3 ps at TT (limit 60 ps). The worst
setup path runs inside a basis generator's squaring stage, and the worst hold
path at FF from a decimator ring register into the products stage.

Own checks
----------

All passed on the same build: floorplan and scan 30 of 30, scan shift 16 of
16 chains, clock tree in every mode at SS and FF (tx 311.8 ps in func and
capture, 349.8 ps in shift, skew at most 52.3 ps), clock controllers 73 of
73, four-state reset on the RTL and on the final netlist (3 of 3 seeds),
hand-off views against the layout (largest difference 0.82 ps), SLVT share
12.77% of 133,004 standard cells, and controller coverage 27,255 clock pins
with none outside the controllers.

What stays open
---------------

* The tx tree meets the 350 ps insertion limit in shift by 0.2 ps. The
  ``scan_clk`` feed runs on M7 from the south edge to the inner corner and
  costs about 38 ps more than ``tx_clk``'s. The aim of 320 ps is met in func
  and capture only.
* Two mutants (``obs_link.sv:79``, ``rls_band_control.sv:157``) are killed
  only by unit tests, which sign-off does not run, and count as survivors.
* Macro timing and power rest on the kit's typical-only macro views and are
  estimates.
* The release run (``--release``) was not made in this run.
