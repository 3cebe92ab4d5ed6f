Whole sign-off run of the sized trunks
======================================

``make signoff`` on commit ``7e7fe36`` in a fresh clone with an empty build
folder, 8 threads. Against release 1.1 (``signoff_1_1``, ``cae7d90``) the
layout has BUFx16f on the top three levels below the tx and obs controllers
(``runs/tree_trunk.rst``), and the hand-off scripts write and check the
stand-alone constraints in the router and in OpenROAD (``d1125e5``,
``ad8c272``). The RTL is unchanged. The make command built synthesis to GDS
and the views in about 25 minutes, ran every own check on the final layout,
and then ``signoff run signoff/albacore_duc.toml --record -j 3`` in 4 h 4 min,
beside two CI runs. It wrote ``runs/signoff.csv``. CI passed 7 of 7 steps on
the same commit in 22.7 min beside it.

Verdict::

    SIGNOFF PASS albacore_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks and sign-off failed: none

Figures
-------

=====================================  ===========================  ===========================
figure                                 1.1 (``cae7d90``)            ``7e7fe36``
=====================================  ===========================  ===========================
setup, worst                           +28.0 ps (SS)                +21.9 ps (SS)
hold, worst, FF                        +9.2 ps                      +9.0 ps
hold, worst, TT                        +15.4 ps                     +16.7 ps
hold, worst, SS                        +26.9 ps                     +28.3 ps
hold buffers                           6,150                        6,179
tx insertion, shift, SS                337.0 ps                     328.4 ps
tx insertion, func and capture, SS     318.7 ps                     308.0 ps
skew, worst tree                       49.1 ps                      50.9 ps
static drop                            VDD 1.67%, VSS 1.59%         VDD 1.58%, VSS 1.76%
power, workload at SS                  62.95 mW                     62.67 mW
placed standard cells                  133,464 (1,470 spare)        133,572 (1,470 spare)
SLVT share                             11.10%                       9.44%
utilization at placement               54.5%                        54.5%
wire                                   760,235 um                   763,375 um
DRC stock markers                      126,079                      123,719 (17 rules)
LVS                                    0 opens of 143,318 nets      0 opens of 143,426 nets
views against flat timing              0.94 ps                      0.70 ps
=====================================  ===========================  ===========================

Worst setup is in func and capture at SS, 6.1 ps less than in 1.1. The flow's
final report read +14.5 ps on this layout and +18.9 ps on that of 1.1. Hold is the same figure in every mode at each corner, as in
1.1. Bench 15 of 15, gate-level bench 18 of 18, coverage 99.70% and 99.47%,
mutants 27 of 30 and 16 of 20 with the survivors of 1.1, the workload figures
(230 cycles, 1,000 samples per 1,000 cycles, 245 cycles), and the RTL
comparison (25,943 of 27,346 registers' next states proved, the rest on
64 random runs of 20,000 cycles with no difference) are those of 1.1.

Own checks
----------

All passed on the same build: floorplan and scan 33 of 33, scan shift 16 of
16 chains, clock tree in every mode at SS and FF (``doc/clocking.rst``; every
tree meets the aims of 335 ps and 60 ps), clock controllers 73 of 73,
four-state reset on the RTL and the final netlist (3 of 3 seeds), views
against the layout (largest difference 0.70 ps), stand-alone constraints
read back in the router and in OpenROAD (at most 0.27 ps optimistic, at most
10.3 ps pessimistic, ``runs/sdc_readback.rst``), SLVT share 9.44% of 133,572
standard cells, controller coverage 27,255 clock pins with none outside. The
spare cells are placed as in 1.1 (``scripts/spare_map.py`` printed the same
table).

Not run
-------

``signoff run --release`` on a commit of this layout, which makes a release.
It took 2 h 35 min for 1.1, and this run took 4 h 4 min on this machine.

The clock arrival tables of ``doc/integration.rst`` were measured again from
the views of this run. Their earlier pclk figures (a mean of 156.7 ps at SS)
differ from the new ones (140.2 ps). The earlier figures were those of the
1.0 layout, measured in commit ``a762c82`` and never measured again for 1.1,
and the pclk tree changed between 1.0 and 1.1 (``doc/integration.rst``).
