# Albacore-DUC

Albacore-DUC is a sparse-band digital upconverter with adaptive leakage
cancellation. It takes two complex carriers at 250 MS/s, interpolates each by
four, mixes them to their offsets and sends a 1.0 GS/s composite to the
transmit SerDes. For each of two protected bands it forms eight
intermodulation terms of the carriers, weights them with coefficients that an
RLS engine learns from the observation receiver, and adds the resulting
anti-signal to the composite. The block is one flat level, `albacore_duc`, in
ASAP7 at 1.0 GHz, with nine SRAM macros and an L-shaped outline that leaves
the upper-right quarter to the SerDes.

![Routed cell density, macros in blue](runs/routed.png)

The picture is the routed design of run `signoff_frozen` (cell density per
square micron, with the tree, repair and filler cells).

**Status: not signed off.** The RTL is frozen and the design is routed to GDS
on the frozen outline, an L in a 263.52 um box (69,443 um2 as a bounding box,
derived in `doc/floorplan.rst`). The whole sign-off run `signoff_frozen` on
commit 4482ddb, all three modes at SS, TT and FF, passed 26 checks and ended
`SIGNOFF FAIL` on two: the RTL comparison, which paired none of the basis
decimators' renamed registers, and the static drop on VDD at the
register-file macros (5.0% against 3%). The shift-mode insertion delay of the
tx tree, 16 ps over, is open in the project's own clock tree check. All three
are listed below and in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS with 5% OCV, all modes | setup met in every mode and corner, extracted; worst slack +25.2 ps | whole sign-off run `signoff_frozen` (4482ddb) | met |
| hold | met at SS and FF, all modes | met in every mode and corner; worst slack +21.3 ps | `signoff_frozen` (4482ddb) | met |
| insertion delay | at most 350 ps from each pin, every mode, SS, derated | func and capture tx 343.9 to 345.2 ps, obs 263.3, pclk 177.7; shift through the tx controller 365.8 | `make clock-tree` on the layout of `signoff_frozen` (4482ddb) | open: shift tx 16 ps over |
| skew | at most 80 ps per domain | at most 46.0 ps in every tree, mode and corner | `make clock-tree`, `signoff_frozen` layout (4482ddb) | met |
| static IR drop | at most 3% per rail, workload activity | VDD 5.02% (31.6 mV) at the carrier delay macro, VSS 2.62%; median instance 0.53% on VDD, 5 cells over 3% | `signoff_frozen` (4482ddb) | open on VDD at the register-file macros |
| utilization | 53% starting, over the L | 52.6% at the floorplan, 54.1% placed | `make floorplan-check`, `signoff_frozen` layout (4482ddb) | met |
| die area | from 53% at RTL freeze | 263.52 um box, 69,443 um2 bounding box, 52,082 um2 L | `doc/floorplan.rst` | frozen |
| SLVT share | at most 32% of cells | 10.65% of 149,117 standard cells, final DEF | `make vt-share`, `signoff_frozen` layout (4482ddb) | met |
| routing | M1 to M7 signals, M8/M9 power; no router marker | no marker, open or short; signals on M2 to M7 | `signoff_frozen` (4482ddb) | met |
| DRC, LVS | as a stock ASAP7 block | DRC passed on the 146 of 729 windows that the command draws; LVS passed (metal and vias traced to cell pins, no devices) | `signoff_frozen` (4482ddb) | met where run |
| scan chains | 16, balanced within 10%, shift through every chain | 16 chains of 1,704 to 1,705 flops; all 16 shift on the final netlist | `make scan-shift`, `make floorplan-check`, `signoff_frozen` layout (4482ddb) | met |
| flops behind controllers | every tx and obs flop | 27,250 register clock pins, 0 offenders, final netlist | `make controller-coverage`, `signoff_frozen` layout (4482ddb) | met |
| clock controllers | exact pulse count, no runts, 16 trigger phases | 73 of 73 checks | `make occ-test` | met |
| four-state reset | no unknown control output after reset | RTL: pass, 4 runs; final netlist: `scan_out` unknown on 11 of 16 bits in 3 of 3 runs, other outputs known | `make xcheck`, `make xcheck-netlist` on a flow run of 5e9445f | met on RTL, open on the netlist (`scan_out`) |
| cells | about 52,000 (estimate); sign-off bar 156,000 | 115,621 synthesized, 149,117 routed standard cells (22,858 hold buffers) | `signoff_frozen` size check passed | under the bar |
| bands | 2 to 3, nearest 52,000 cells | 2 | `first_synthesis` (31a6813) | set |
| carrier latency | at most 512 cycles | 230 cycles on both paths | bench `test=workload` | met |
| DAC throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `test=workload` | met |
| RLS update | at most 256 cycles per band | 245 cycles | bench `test=workload` | met |
| testbench | every run passes | 15 of 15 items on RTL; 18 of 18 gate-level items | `signoff_frozen` (4482ddb) | met |
| coverage | 90% of lines and branches | 99.70% lines, 99.47% branches, one exclusion | `signoff_frozen` (4482ddb) | met |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 in control logic; survivors listed in `runs/signoff_frozen.rst` | `signoff_frozen` (4482ddb) | met |
| power | workload activity (no limit) | 98.1 mW, of which 48.5 mW in the macros (kit Liberty energies plus the limits' macro figures) | `signoff_frozen` (4482ddb) | recorded |
| netlist against RTL | final netlist equal to the RTL | equiv passed (final against synthesized netlist); rtl failed: 954 next states of the basis decimators, whose 9,064 renamed ring registers found no partner (passed on the 395771a layout) | `signoff_frozen` (4482ddb) | open |
| sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`: 26 passed; failed rtl; open ir | `signoff_frozen` (4482ddb) | not signed off |

The locked limits plan 104,000 cells, twice the specification's estimate of
52,000; the size check is held to 1.5 times the locked figure. The design
measures 115,621 cells with two bands, so two bands, the smallest count in the
allowed range, is the value nearest the estimate.

Run records are in [runs/](runs/README.rst). Open items are listed in
`signoff/pending`. The sign-off command `signoff` is a tool that the project
needs; only its `SIGNOFF PASS` signs the design off.

## Building and testing

The test command is

    make ci

It runs the reference model's checks, the clock controller testbench, the
sign-off command's lock, design, bench, mutants and coverage checks, the flow
through placement,
the floorplan and scan check, the equivalence proof of the placed netlist and
the early sign-off run on the placed design. It needs the installed sign-off
command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, OpenROAD, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `.ci/run` installs the rest and calls `make ci`.

`make signoff` rebuilds the design from the checkout to GDS, runs the own
checks on the final layout and then the whole sign-off run. Other useful
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make handoff` (GDS, LEF, Liberty per
mode at SS, TT and FF, netlist, SPEF per corner, stand-alone SDC per mode, pin
order; see `doc/integration.rst`), `make handoff-check` (the views against the
layout), `make equiv`, `make bench`,
`make model-test`, `make vectors`, `make occ-test`, `make xcheck`,
`make floorplan-check`, `make clock-tree`, `make scan-shift`, `make vt-share`,
`make controller-coverage`, `make picture`, `make routed-picture`.
Build outputs go to `build/`, which may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `albacore_duc.sv` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | unit and own-check testbenches; `tests/cases/` holds generated vectors |
| `constraints/` | one SDC per mode (func, shift, capture) and the layout's all-mode `flow.sdc` |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, scan, controller regions, clock tree, route ECO, hand-off views |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, clocking, floorplan, constraints, review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
