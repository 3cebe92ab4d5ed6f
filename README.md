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

The picture is the routed design of commit 330dff2 (run `signoff_ready_pair`;
cell density per square micron, with the tree, repair, filler and spare
cells), drawn by `make routed-picture`.

**Status: signed off on commit 330dff2; last release 1.1.** `make signoff`
on commit 330dff2 ended `SIGNOFF PASS` in func, shift and capture at SS, TT
and FF, with every own check passing (run `signoff_ready_pair`,
`runs/signoff_ready_pair.rst`); it wrote `runs/signoff.csv`. Its layout was
built from an empty build folder in a fresh clone of commit 6cba684, which
has the same flow inputs, and `make signoff` passed there too. The block is an L in a 263.52 um box (69,443 um2 as a
bounding box, derived in `doc/floorplan.rst`). `signoff/pending` is empty.

Release 1.1 (commit 28dd492) is the last release. Commit 330dff2 is not a
release; a release needs `signoff run --release` on the release commit,
which has not been run.

Metal fix 1 belongs to the layout of commit 7e7fe36 and does not apply to
this one. Its patch, scripts and configuration stay in the tree
(`doc/eco.rst`), outside the build and CI, and its make rules
(`eco/metal1/`, `tools/eco/`) run as described at commit 5bcbaa5
(`runs/metal_fix_1.rst`).

Open items, none of them a failed limit:

- The mutant `cancel_synth.sv:317` (the ring's clear at a frame's first
  vector) survives. Only an update that reads pair 72 of a new frame before
  the frame has written it can catch it, and no bench run does
  (`doc/verification.rst`).
- The tx insertion delay in shift mode, 339.9 ps at SS, meets the 350 ps
  limit but not the project's aim of 335 ps.
- Figures that rest on the typical-only macro views are estimates.
- The stand-alone constraints are read back in the router and in OpenROAD
  as an own check of `make signoff` (`runs/sdc_readback.rst`); the sign-off
  command does not read them.

## Targets and measured results

Figures are from the whole sign-off run `signoff_ready_pair` on commit
330dff2 and the own checks of the same `make signoff`, unless the run column
says otherwise.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS with 5% OCV, all modes | setup met in every mode and corner, extracted; worst +18.0 ps (func and capture, SS) | `signoff_ready_pair` (330dff2) | met |
| hold | met at SS and FF, all modes, 8 ps uncertainty | met in every mode and corner; worst +7.5 ps at FF, +16.5 ps at TT, +23.5 ps at SS; 6,588 hold buffers | `signoff_ready_pair` (330dff2) | met |
| insertion delay | at most 350 ps from each pin, every mode, SS, derated (aim 335) | tx 319.6 ps in func and capture, 339.9 ps in shift; obs 239.8 (246.1 in shift); pclk 197.1 (184.4 in shift) | `make clock-tree` in `signoff_ready_pair` (330dff2) | met; aim missed for tx in shift |
| skew | at most 80 ps per domain (aim 60) | at most 52.0 ps in every tree, mode and corner | `make clock-tree` in `signoff_ready_pair` (330dff2) | met |
| static IR drop | at most 3% per rail, workload activity | VDD 1.52% (9.6 mV), VSS 1.37% (8.6 mV) | `signoff_ready_pair` (330dff2) | met |
| utilization | 53% starting, over the L | 54.6% placed | `make floorplan-check` in `signoff_ready_pair` (330dff2) | met |
| die area | at most 69,443 um2 (frozen goal) | 263.52 um box, 69,442.8 um2 bounding box, 52,082 um2 L | goals check in `signoff_ready_pair` (330dff2) | met |
| SLVT share | at most 32% of cells | 11.32% of 134,484 standard cells | `make vt-share` in `signoff_ready_pair` (330dff2) | met |
| routing | M1 to M7 signals, M8/M9 power; no router marker | no marker, open or short; 767,380 um of wire | `signoff_ready_pair` (330dff2) | met |
| DRC, LVS | as a stock ASAP7 block | LVS passed (0 opens of 144,521 nets, 0 shorts); DRC 0 violations beyond the stock class, 258 rules | `signoff_ready_pair` (330dff2) | met |
| scan chains | 16, balanced within 10%, shift through every chain | 16 chains of 1,705 to 1,706 flops; all 16 shift on the final netlist | `make scan-shift`, `make floorplan-check` in `signoff_ready_pair` (330dff2) | met |
| spare cells | for metal-only fixes (about 1% of cells) | 1,470 in 33 groups, 1.11% of the standard cells, none in a chain, tree or repair | `make floorplan-check` in `signoff_ready_pair` (330dff2) | built |
| flops behind controllers | every tx and obs flop | 27,271 clock pins (14 on macros), 0 outside the controllers | `make controller-coverage` in `signoff_ready_pair` (330dff2) | met |
| clock controllers | exact pulse count, no runts, 16 trigger phases | 73 of 73 checks | `make occ-test` in `signoff_ready_pair` (330dff2) | met |
| four-state reset | no unknown control output after reset | RTL pass (3 seeds and three bands); final netlist 3 of 3 seeds, every output known | `make xcheck`, `make xcheck-netlist` in `signoff_ready_pair` (330dff2) | met |
| hand-off views | agree with the layout | LEF pins and nine models within 0.83 ps of flat timing; stand-alone constraints at most 0.53 ps optimistic (bar 1 ps) and 21.3 ps pessimistic in the router and in OpenROAD | `make handoff-check`, `make handoff-readback` in `signoff_ready_pair` (330dff2) | met |
| cells | about 52,000 (estimate); sign-off bar 156,000 | 117,225 synthesized (27,374 registers); 134,484 (1,470 of them spare cells) placed standard cells | `signoff_ready_pair` (330dff2) size check | under the bar |
| bands | 2 to 3, nearest 52,000 cells | 2 | `first_synthesis` (31a6813) | set |
| carrier latency | at most 512 cycles | 230 cycles on both paths | bench `test=workload` in `signoff_ready_pair` (330dff2) | met |
| DAC throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `test=workload` in `signoff_ready_pair` (330dff2) | met |
| RLS update | at most 256 cycles per band | 245 cycles | bench `test=workload` in `signoff_ready_pair` (330dff2) | met |
| testbench | every run passes | 18 of 18 items on RTL (12 runs, 36.6 s of simulation); gate level 24 of 24 on the synthesized and final netlists | `signoff_ready_pair` (330dff2) | met |
| coverage | 90% of lines and branches | 99.60% lines, 99.34% branches, one exclusion | `signoff_ready_pair` (330dff2) | met |
| mutants | 85% of all, 70% in control logic | 26 of 30, 18 of 20 in control; `cancel_synth.sv:317` survives | `signoff_ready_pair` (330dff2) | met |
| power | workload activity (no limit) | 63.1 mW (estimate, typical-only macro views) | `signoff_ready_pair` (330dff2) | recorded |
| netlist against RTL | final netlist equal to the RTL | rtl passed (25,997 of 27,411 registers' next states proved, the rest on 64 random runs with 0 differences); equiv passed | `signoff_ready_pair` (330dff2) | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, all three modes at SS, TT and FF, 28 passed; release 1.1 (28dd492, design of cae7d90): 28 passed and `--release` 29 passed | `signoff_ready_pair` (330dff2); `signoff_1_1` (cae7d90), `signoff_release_1_1` (28dd492) | signed off; release run of 330dff2 not run |

The locked limits plan 104,000 cells, twice the specification's estimate of
52,000; the size check is held to 1.5 times the locked figure. The design
measures 117,225 cells with two bands, so two bands, the smallest count in the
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
on the placed design run side by side. On 2d66f02, in a fresh clone with an
empty HOME on an otherwise quiet machine, CI passed 7 of 7 in 11.9 minutes,
against the aim of 20, with the RTL checks (690 s) as the longest path. On
330dff2 and a559efa, each beside a whole `make signoff`, it passed 7 of 7
in 16.4 and 17.9 minutes, and on d81e185 on a quiet machine in 12.2
minutes. Beside heavier sign-off runs it has taken 22 to 41
minutes (`runs/ci_time.rst`).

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
layout), `make handoff-readback` (the check of the stand-alone constraints against
the project's), `make equiv`, `make bench`,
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
