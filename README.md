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

The picture is the routed design of commit 7e7fe36 (run `signoff_1_2`; cell
density per square micron, with the tree, repair, filler and spare cells),
drawn by `make routed-picture`.

**Status: signed off on commit 7e7fe36; last release 1.1.** `make signoff` on
commit 7e7fe36, from a fresh clone with an empty build folder, ended `SIGNOFF
PASS` in func, shift and capture at SS, TT and FF, with every own check
passing (run `signoff_1_2`, `runs/signoff_1_2.rst`); it wrote
`runs/signoff.csv`. Against release 1.1 the layout differs only by larger
buffers at the top of the fast clock trees, which bring the tx tree in shift
under the project's aim of 335 ps. The block is an L in a 263.52 um box
(69,443 um2 as a bounding box, derived in `doc/floorplan.rst`).
`signoff/pending` is empty.

Release 1.1 is commit 28dd492, with the design of cae7d90, whose RTL is
that of release 1.0 (commit 085bda5); its release run, `signoff
run --release` on the release commit, ended `SIGNOFF PASS` with 29 checks
passed and every recorded figure equal (`runs/signoff_release_1_1.rst`). The
release notes are in `doc/release.rst`. A release of 7e7fe36 needs that
release run, about 2 h 35 min, which has not been run.

Metal fix 1 sets `METAL_REVISION` in `VERSION` to 1 over the base layers of
7e7fe36 with one spare AO22, on M1 to M6 and V1 to V5 (`doc/eco.rst`,
`runs/metal_fix_1.rst`). The base rebuilt from a fresh clone of 3ffeb8a came
out byte-identical to the `signoff_1_2` build (netlists and DEF; the GDS
differs in its dates only). `make signoff` now runs the base and then the fix,
each with its own configuration, views and own checks; it has not yet been run
as a whole. The fix's own checks and views pass. Its whole sign-off run did
not end on this machine; every check that it and the partial runs after it
reached passed, frozen, equivalence, LVS, routing, slack and DRC among them,
but the verdicts are `SIGNOFF PARTIAL`, so the fix is not signed off
(`runs/metal_fix_1.rst`).

Open items, none of them a failed limit:

- Neither the signed-off layout of 7e7fe36 nor metal fix 1 is a release: a
  whole `make signoff` of both and their release runs are still to be made.
- The bench was extended after `signoff_1_2`: `test=version` (VERSION after
  each reset and beside its decode neighbours) and the checks that kill the
  mutants `obs_link.sv:79` and `rls_band_control.sv:157` at the ports
  (`doc/verification.rst`). Partial sign-off runs of the function group on
  813eaf9 passed on base and fix (`runs/metal_fix_1.rst`); no whole run has
  it yet.
- Figures that rest on the typical-only macro views are estimates.
- The stand-alone constraints are read back in the router and in OpenROAD
  as an own check of `make signoff` (`runs/sdc_readback.rst`); the sign-off
  command does not read them.
- CI passed in 22.4 and 27.0 minutes beside sign-off runs, over the aim of
  20; the new order is estimated at 17.7 minutes on an idle machine, not measured
  (`runs/ci_time.rst`).

## Targets and measured results

Figures are from the whole sign-off run `signoff_1_2` on commit 7e7fe36 and
the own checks of the same `make signoff`, unless the run column says
otherwise.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS with 5% OCV, all modes | setup met in every mode and corner, extracted; worst +21.9 ps (func and capture, SS) | `signoff_1_2` (7e7fe36) | met |
| hold | met at SS and FF, all modes, 8 ps uncertainty | met in every mode and corner; worst +9.0 ps at FF, +28.3 ps at SS; 6,179 hold buffers (6,598 in 1.0) | `signoff_1_2` (7e7fe36) | met |
| insertion delay | at most 350 ps from each pin, every mode, SS, derated (aim 335) | tx 308.0 ps in func and capture, 328.4 ps in shift; obs 238.9 (245.8 in shift); pclk 175.2 | `make clock-tree` in `signoff_1_2` (7e7fe36) | met, aim met |
| skew | at most 80 ps per domain (aim 60) | at most 50.9 ps in every tree, mode and corner | `make clock-tree` in `signoff_1_2` (7e7fe36) | met |
| static IR drop | at most 3% per rail, workload activity | VDD 1.58% (9.9 mV), VSS 1.76% (11.1 mV) | `signoff_1_2` (7e7fe36) | met |
| utilization | 53% starting, over the L | 54.5% placed | `make floorplan-check` in `signoff_1_2` (7e7fe36) | met |
| die area | at most 69,443 um2 (frozen goal) | 263.52 um box, 69,442.8 um2 bounding box, 52,082 um2 L | goals check in `signoff_1_2` (7e7fe36) | met |
| SLVT share | at most 32% of cells | 9.44% of 133,572 standard cells | `make vt-share` in `signoff_1_2` (7e7fe36) | met |
| routing | M1 to M7 signals, M8/M9 power; no router marker | no marker, open or short; 763,375 um of wire | `signoff_1_2` (7e7fe36) | met |
| DRC, LVS | as a stock ASAP7 block | LVS passed (0 opens of 143,426 nets, 0 shorts); DRC 0 violations beyond the stock class, 258 rules | `signoff_1_2` (7e7fe36) | met |
| scan chains | 16, balanced within 10%, shift through every chain | 16 chains of 1,704 to 1,705 flops; all 16 shift on the final netlist | `make scan-shift`, `make floorplan-check` in `signoff_1_2` (7e7fe36) | met |
| spare cells | for metal-only fixes (about 1% of cells) | 1,470 in 33 groups, 1.11% of the standard cells, none in a chain, tree or repair | `make floorplan-check` in `signoff_1_2` (7e7fe36) | built |
| metal fix 1 | metal only over the base layers, own sign-off configuration and targets | 0 cells added, removed or moved; 5 nets rerouted (target at most 5); M1 to M6 and V1 to V5 changed, all else frozen; read_data[8] setup slack 127.9 to 73.1 ps at SS | `albacore_duc-metal1` (618b3f6), `make metal-fix-timing` | frozen, targets, slack and DRC met in partial runs; not signed off |
| flops behind controllers | every tx and obs flop | 27,255 clock pins (14 on macros), 0 outside the controllers | `make controller-coverage` in `signoff_1_2` (7e7fe36) | met |
| clock controllers | exact pulse count, no runts, 16 trigger phases | 73 of 73 checks | `make occ-test` in `signoff_1_2` (7e7fe36) | met |
| four-state reset | no unknown control output after reset | RTL pass; final netlist 3 of 3 seeds, every output known | `make xcheck`, `make xcheck-netlist` in `signoff_1_2` (7e7fe36) | met |
| hand-off views | agree with the layout | LEF pins and nine models within 0.70 ps of flat timing; stand-alone constraints at most 0.27 ps optimistic and 10.3 ps pessimistic in the router and in OpenROAD | `make handoff-check`, `make handoff-readback` in `signoff_1_2` (7e7fe36) | met |
| cells | about 52,000 (estimate); sign-off bar 156,000 | 117,101 synthesized (27,358 registers); 133,572 (1,470 of them spare cells) placed standard cells | `signoff_1_2` (7e7fe36) size check | under the bar |
| bands | 2 to 3, nearest 52,000 cells | 2 | `first_synthesis` (31a6813) | set |
| carrier latency | at most 512 cycles | 230 cycles on both paths | bench `test=workload` in `signoff_1_2` (7e7fe36) | met |
| DAC throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `test=workload` in `signoff_1_2` (7e7fe36) | met |
| RLS update | at most 256 cycles per band | 245 cycles | bench `test=workload` in `signoff_1_2` (7e7fe36) | met |
| testbench | every run passes | 15 of 15 items on RTL; gate level 18 of 18 on the synthesized and final netlists | `signoff_1_2` (7e7fe36) | met |
| coverage | 90% of lines and branches | 99.70% lines, 99.47% branches, one exclusion | `signoff_1_2` (7e7fe36) | met |
| mutants | 85% of all, 70% in control logic | 27 of 30, 18 of 20 in control with the bench of ten runs (16 of 20 before); survivors argued in `doc/verification.rst` | partial run of mutants on 813eaf9 (`signoff_1_2` before) | met |
| power | workload activity (no limit) | 62.7 mW, of which 14.8 mW in the macros (estimate, `macro_power_ir`) | `signoff_1_2` (7e7fe36) | recorded |
| netlist against RTL | final netlist equal to the RTL | rtl passed (1,403 of 27,346 registers' next states on random cycles, 0 differences); equiv passed | `signoff_1_2` (7e7fe36) | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, all three modes at SS, TT and FF, 28 passed; release 1.1 (28dd492, design of cae7d90): 28 passed and `--release` 29 passed | `signoff_1_2` (7e7fe36); `signoff_1_1` (cae7d90), `signoff_release_1_1` (28dd492) | signed off; release run of 7e7fe36 not run |

The locked limits plan 104,000 cells, twice the specification's estimate of
52,000; the size check is held to 1.5 times the locked figure. The design
measures 117,101 cells with two bands, so two bands, the smallest count in the
allowed range, is the value nearest the estimate.

Run records are in [runs/](runs/README.rst). Open items are listed in
`signoff/pending`. The sign-off command `signoff` is a tool that the project
needs; only its `SIGNOFF PASS` signs the design off.

## Building and testing

The test command is

    make ci

It starts the flow through placement, the reference model's checks, the clock
controller testbench and the sign-off command's lock, design, bench, mutants
and coverage checks at once. Once placement has passed, the floorplan and scan
check, the equivalence proof of the placed netlist and the early sign-off run
on the placed design run side by side. The longest path is placement followed
by the early run, whose timing audits take one thread each. On bf46cdc, alone
on this machine and with the placed steps in turn, CI passed 7 of 7 in 21.8
minutes, over the aim of 20. On d1de0a5, in a fresh clone with an empty HOME
beside a sign-off run and other work that kept seven to ten processes busy, it
passed 7 of 7 in 31.5, 40.6 and 27.6 minutes. From the step times of
bf46cdc the new order gives about 17.7 minutes on an idle machine, which has
not been measured (`runs/ci_time.rst`). On 30a20c8, in a fresh clone beside
the whole sign-off run of metal fix 1, it passed 7 of 7 in 22.4 minutes, with
the early run (1,110 s) after placement (226 s) as the longest path. On
e608f36, beside four partial sign-off runs, it passed 7 of 7 in 27.0 minutes.

It needs the installed sign-off
command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, OpenROAD, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `.ci/run` installs the rest and calls `make ci`.

`make signoff` rebuilds the design from the checkout to GDS, builds and
checks the hand-off views, runs the own checks on the final layout and then
the whole sign-off run with `--record`. It then does the same for metal fix 1:
the fix's layout and synthesis, its views and checks, and its own sign-off run,
after the base's. Other useful
targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make gds`, `make handoff` (GDS, LEF, Liberty per
mode at SS, TT and FF, netlist, SPEF per corner, stand-alone SDC per mode, pin
order; see `doc/integration.rst`), `make handoff-check` (the views against the
layout), `make handoff-readback` (the check of the stand-alone constraints against
the project's), `make metal-fix-handoff`, `make metal-fix-handoff-check`,
`make metal-fix-handoff-readback` (the same for metal fix 1, in
`build/eco/metal1/handoff/`), `make metal-fix-lef-compare` (the fix's LEF and
pin order against the base's), `make equiv`, `make bench`,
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
