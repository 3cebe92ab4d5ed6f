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

The picture is the routed design that was signed off, commit ea2c2ad (run
`signoff_closure`; cell density per square micron, with the tree, repair and
filler cells). `make routed-picture` on that build draws the same file byte
for byte as on the closure layout of ad081a2.

**Status: signed off.** `make signoff` on commit ea2c2ad, from a fresh clone
with an empty build folder, ended `SIGNOFF PASS` in func, shift and capture at
SS, TT and FF, with every own check passing (run `signoff_closure`,
`runs/signoff_closure.rst`); it wrote `runs/signoff.csv`. The block is an L in
a 263.52 um box (69,443 um2 as a bounding box, derived in `doc/floorplan.rst`).
`signoff/pending` is empty. The release run, `signoff run --release` on
commit 085bda5 over the same build, also ended `SIGNOFF PASS` and found every
recorded figure unchanged (`runs/signoff_release.rst`). That commit is release
1.0, tagged `v1.0`. The release notes are in `doc/release.rst`.

Open items, none of them a failed limit:

- The tx tree meets the 350 ps insertion limit in shift by 0.2 ps. The
  `scan_clk` path to the tx controller costs about 38 ps more than
  `tx_clk`'s. A trial with lighter feed buffers at the pin reached 333.4 ps
  (`runs/scan_feed_load.rst`) and has not been through sign-off.
- Two mutants are killed only by unit tests, which sign-off does not run.
- The stand-alone hand-off constraints of release 1.0 are optimistic at the
  ports by up to 38.5 ps in setup and 30.7 ps in hold against the project's
  own. The writer now counts each budget from a register pin and passes the
  read-back on the 1.0 layout (`runs/sdc_readback.rst`), but has not been
  through `make signoff`.
- Figures that rest on the typical-only macro views are estimates.
- The spare cells for metal-only fixes, added after release 1.0, have been
  judged only by sign-off subsets (`runs/spares.rst`), not by a whole run.

## Targets and measured results

Figures are from the whole sign-off run `signoff_closure` on commit ea2c2ad
and the own checks of the same `make signoff`, unless the run column says
otherwise. Its layout gives the same figures as the closure layout of ad081a2.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS with 5% OCV, all modes | setup met in every mode and corner, extracted; worst +19.4 ps | `signoff_closure` (ea2c2ad) | met |
| hold | met at SS and FF, all modes, 8 ps uncertainty | met in every mode and corner; worst +9.1 ps at FF, +25.1 ps at SS | `signoff_closure` (ea2c2ad) | met |
| insertion delay | at most 350 ps from each pin, every mode, SS, derated | tx 311.8 ps in func and capture, 349.8 ps in shift; obs 240.9 (262.0 in shift); pclk 183.3 | `make clock-tree` in `signoff_closure` (ea2c2ad) | met, 0.2 ps to spare in shift |
| skew | at most 80 ps per domain | at most 52.3 ps in every tree, mode and corner | `make clock-tree` in `signoff_closure` (ea2c2ad) | met |
| static IR drop | at most 3% per rail, workload activity | VDD 1.95% (12.3 mV), VSS 1.53% (9.6 mV); 0.27% at the carrier delay macro on 1aeda9f | `signoff_closure` (ea2c2ad); `macro_power_ir` | met |
| utilization | 53% starting, over the L | 54.3% placed | `make floorplan-check` in `signoff_closure` (ea2c2ad) | met |
| die area | at most 69,443 um2 (frozen goal) | 263.52 um box, 69,442.8 um2 bounding box, 52,082 um2 L | goals check in `signoff_closure` (ea2c2ad) | met |
| SLVT share | at most 32% of cells | 12.77% of 133,004 standard cells | `make vt-share` in `signoff_closure` (ea2c2ad) | met |
| routing | M1 to M7 signals, M8/M9 power; no router marker | no marker, open or short; 760,671 um of wire | `signoff_closure` (ea2c2ad) | met |
| DRC, LVS | as a stock ASAP7 block | LVS passed (metal and vias traced to cell pins, no devices; 0 opens of 144,088 nets); DRC 0 violations beyond the stock class, 258 rules | `signoff_closure` (ea2c2ad) | met |
| scan chains | 16, balanced within 10%, shift through every chain | 16 chains of 1,704 to 1,705 flops; all 16 shift on the final netlist | `make scan-shift`, `make floorplan-check` in `signoff_closure` (ea2c2ad) | met |
| flops behind controllers | every tx and obs flop | 27,255 clock pins (14 on macros), 0 outside the controllers | `make controller-coverage` in `signoff_closure` (ea2c2ad) | met |
| clock controllers | exact pulse count, no runts, 16 trigger phases | 73 of 73 checks | `make occ-test` in `signoff_closure` (ea2c2ad) | met |
| four-state reset | no unknown control output after reset | RTL pass; final netlist 3 of 3 seeds, every output known | `make xcheck`, `make xcheck-netlist` in `signoff_closure` (ea2c2ad) | met |
| cells | about 52,000 (estimate); sign-off bar 156,000 | 117,101 synthesized (27,358 registers); 133,004 placed standard cells, 6,598 of them hold buffers | `signoff_closure` size check (ea2c2ad); hold buffers `closure_subset` | under the bar |
| bands | 2 to 3, nearest 52,000 cells | 2 | `first_synthesis` (31a6813) | set |
| carrier latency | at most 512 cycles | 230 cycles on both paths | bench `test=workload` in `signoff_closure` (ea2c2ad) | met |
| DAC throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `test=workload` in `signoff_closure` (ea2c2ad) | met |
| RLS update | at most 256 cycles per band | 245 cycles | bench `test=workload` in `signoff_closure` (ea2c2ad) | met |
| testbench | every run passes | 15 of 15 items on RTL; gate level 18 of 18 on the synthesized and final netlists | `signoff_closure` (ea2c2ad) | met |
| coverage | 90% of lines and branches | 99.70% lines, 99.47% branches, one exclusion | `signoff_closure` (ea2c2ad) | met |
| mutants | 85% of all, 70% in control logic | 27 of 30, 16 of 20 in control; survivors argued in `doc/verification.rst` | `signoff_closure` (ea2c2ad) | met |
| power | workload activity (no limit) | 63.5 mW, of which 14.8 mW in the macros (98.1 and 48.5 mW before the macro clock gates) | `signoff_closure` (ea2c2ad); `macro_power_ir` | recorded |
| netlist against RTL | final netlist equal to the RTL | rtl passed (1,402 of 83,354 points on random cycles); equiv passed | `signoff_closure` (ea2c2ad) | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, all three modes at SS, TT and FF; `--release` `SIGNOFF PASS` | `signoff_closure` (ea2c2ad); `signoff_release` (085bda5) | signed off, released as 1.0 |

The locked limits plan 104,000 cells, twice the specification's estimate of
52,000; the size check is held to 1.5 times the locked figure. The design
measures 117,110 cells with two bands, so two bands, the smallest count in the
allowed range, is the value nearest the estimate.

Run records are in [runs/](runs/README.rst). Open items are listed in
`signoff/pending`. The sign-off command `signoff` is a tool that the project
needs; only its `SIGNOFF PASS` signs the design off.

## Building and testing

The test command is

    make ci

It runs two groups side by side: the reference model's checks, the clock
controller testbench and the sign-off command's lock, design, bench, mutants
and coverage checks in one; the flow through placement, the floorplan and scan
check, the equivalence proof of the placed netlist and the early sign-off run
on the placed design in the other. The last green run, on 42125d0 in a fresh clone with an empty HOME
and nothing else running, took 980 s (16.3 minutes) against an aim of 20, with
the RTL checks on seven jobs. The RTL group (bench, mutants and coverage,
962 s) is the longer one. Earlier runs beside a sign-off run took 887 to 928 s.
It needs the installed sign-off
command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, OpenROAD, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `.ci/run` installs the rest and calls `make ci`.

`make signoff` rebuilds the design from the checkout to GDS, builds and
checks the hand-off views, runs the own checks on the final layout and then
the whole sign-off run with `--record`. Other useful
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make handoff` (GDS, LEF, Liberty per
mode at SS, TT and FF, netlist, SPEF per corner, stand-alone SDC per mode, pin
order; see `doc/integration.rst`), `make handoff-check` (the views against the
layout), `make handoff-readback` (the stand-alone constraints against the
project's), `make equiv`, `make bench`,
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
| `doc/` | specification, interface, clocking, floorplan, constraints, review, integration notes, release notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
