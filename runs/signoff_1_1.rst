Whole sign-off run of release 1.1
=================================

``make signoff`` on commit ``cae7d90`` in a fresh clone with an empty build
folder, 8 threads. Against release 1.0 (``signoff_closure``, ``ea2c2ad``) the
layout has the lighter ``scan_clk`` feeds, 1,470 spare cells, and the shift
and flow constraints that count the APB ports from the pclk branch. The RTL
is unchanged. The make command built synthesis to GDS and the hand-off views
in about 12 minutes, ran every own check on the final layout, the new
read-back of the stand-alone constraints included, and then ``signoff run
signoff/albacore_duc.toml --record -j 3`` in about 2 h 15 min. It wrote
``runs/signoff.csv``. CI passed 7 of 7 steps on the same commit beside it.

Verdict::

    SIGNOFF PASS albacore_duc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks and sign-off failed: none

Two earlier starts of the same make command were stopped by hand before the
sign-off run. On ``43b8b50`` the view check failed in shift, since the flat
port timing named the new ``scan_pclk`` clock by its mux pin (fixed in
``42bc1c0``). On ``42bc1c0`` a sign-off subset on the 1.0 layout had shown the
constraint check failing for want of an uncertainty entry for ``scan_pclk``
(fixed in ``cae7d90``, ``runs/port_hold.rst``).

Figures
-------

=====================================  ===========================  ===========================
figure                                 1.0 (``ea2c2ad``)            1.1 (``cae7d90``)
=====================================  ===========================  ===========================
setup, worst                           +19.4 ps (SS)                +28.0 ps (SS)
hold, worst, FF                        +9.1 ps                      +9.2 ps
hold, worst, TT                        +14.5 ps                     +15.4 ps
hold, worst, SS                        +25.1 ps                     +26.9 ps
hold buffers                           6,598                        6,150
tx insertion, shift, SS                349.8 ps                     337.0 ps
tx insertion, func and capture, SS     311.8 ps                     318.7 ps
skew, worst tree                       52.3 ps                      49.1 ps
static drop                            VDD 1.95%, VSS 1.53%         VDD 1.67%, VSS 1.59%
power, workload at SS                  63.48 mW                     62.95 mW
placed standard cells                  133,004                      133,464 (1,470 spare)
SLVT share                             12.77%                       11.10%
utilization at placement               54.3%                        54.5%
wire                                   760,671 um                   760,235 um
DRC stock markers                      122,351                      126,079
LVS                                    0 opens of 144,088 nets      0 opens of 143,318 nets
views against flat timing              0.82 ps                      0.94 ps
=====================================  ===========================  ===========================

Hold in every mode is the same figure at each corner: the worst path is a tx
shift link that all three modes share. Bench 15 of 15, gate-level bench 18 of
18, coverage 99.70% and 99.47%, mutants 27 of 30 and 16 of 20, and the
workload figures (230 cycles, 1,000 samples per 1,000 cycles, 245 cycles) are
those of 1.0.

Port hold in every timer
------------------------

On this layout every timing session of the project reads hold above zero at
FF with 8 ps of uncertainty: sign-off +9.2 ps in every mode; the read-back
session of ``make handoff-readback`` +8.95 ps over all paths and +11.6 ps at
the ports at worst (``obs_data_q[3]`` in capture); the flow's final report no
hold violation, with the worst reported hold path at +5.3 ps. The APB outputs
are no longer the worst port in any of them.

Own checks
----------

All passed on the same build: floorplan and scan 33 of 33 with the spare
items, scan shift 16 of 16 chains, clock tree in every mode at SS and FF
(``doc/clocking.rst``; the tx tree in shift misses the 335 ps aim by 2.0 ps),
clock controllers 73 of 73, four-state reset on the RTL and the final netlist
(3 of 3 seeds), views against the layout (largest difference 0.94 ps),
stand-alone constraints read back (nowhere optimistic, at most 11.6 ps
pessimistic, at ``scan_out`` in shift), SLVT share 11.10% of 133,464 standard
cells, controller coverage 27,255 clock pins with none outside.

Not run
-------

``signoff run --release`` on the release commit. It takes about 2 h 20 min
and is the next step.
