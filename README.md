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

![Placed cell density, macros in blue](runs/placed.png)

The picture is the placed design of run `placement_balanced` (cell density per
square micron).

**Status: not signed off.** The RTL, testbench, constraints and the flow
through placement are in place. The design has not yet been taken through the
clock tree, routing or a whole sign-off run, so every layout, timing and power
target below that needs them is open.

## Targets and measured results

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| clock | 1.0 GHz at SS with 5% OCV | placed WNS 0 ps, worst +8.4 ps, ideal clocks | `combined` (789e52d) | met at placement; no tree or routing yet |
| hold | no violation at SS and FF | -8.3 ps at placement, ideal clocks, before hold repair | `combined` (789e52d) | open |
| cells | about 52,000 (estimate); sign-off bar 156,000 | 115,621 synthesized | `combined` (789e52d) | under the bar, 2.2 times the estimate |
| bands | 2 to 3, nearest 52,000 cells | 2 | `first_synthesis` (31a6813) | set |
| starting utilization | 53% over the L | 52.5% at the floorplan, 53.8% placed | `placement` (592b33d) | met |
| SLVT share | at most 32% of cells | 7.94% of 121,803 cells | `placement_balanced` (c389813) | met at placement |
| scan chains | 16, balanced within 10% | 16 chains of 1,704 to 1,705 flops, spread 0.1% | `combined` (789e52d) | met; no shift simulation yet |
| carrier latency | at most 512 cycles | 230 cycles on both paths | bench `test=workload` under sign-off (59f73ab) | met |
| DAC throughput | 1,000 samples per 1,000 cycles | 1,000 | bench `test=workload` under sign-off (59f73ab) | met |
| RLS update | at most 256 cycles per band | 245 cycles | bench `test=workload` under sign-off (59f73ab) | met |
| cancellation depth | (no bar set) | 24 dB in the workload's closed loop | bench `test=workload` under sign-off (59f73ab) | recorded |
| testbench | every run passes | 8 of 8 runs, `SIGNOFF PARTIAL` for lock, design, bench | sign-off `--only lock,design,bench` (59f73ab) | met |
| mutants | 85% of 30 caught, 70% of 20 in control logic | 80% (24 of 30) and 75% (15 of 20) | sign-off `--only mutants` (59f73ab) | open: six survivors need better tests |
| clock controllers | exact pulse count, no runts, over 16 trigger phases | 73 of 73 checks | `make occ-test` (394a206) | met |
| four-state reset | no unknown control output after reset | pass, 4 runs | `make xcheck` (5a7c7f5) | met on RTL |
| flops behind controllers | every tx and obs flop | 0 offenders | `make controller-coverage` | met at placement |
| insertion delay | at most 350 ps, every mode | not measured | | open: no clock tree |
| skew | at most 80 ps per domain | not measured | | open: no clock tree |
| static IR drop | at most 3% per rail | not measured | | open: no routed grid analysis |
| DRC, LVS, antenna | no violation | not run | | open: not routed |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PARTIAL` (early run, nothing failed) | CI early run | not signed off |

The locked limits plan 104,000 cells, twice the specification's estimate of
52,000; the size check is held to 1.5 times the locked figure. The design
measures 115,621 cells with two bands, so two bands, the smallest count in the
allowed range, is the value nearest the estimate.

Run records are in [runs/](runs/README.rst). Open items are listed in
`signoff/pending`.

## Building and testing

The test command is

    make ci

It runs the reference model's checks, the clock controller testbench, the
sign-off command's lock, design and bench checks, the flow through placement,
the floorplan and scan check, the equivalence proof of the placed netlist and
the early sign-off run on the placed design. It needs the installed sign-off
command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator, OpenROAD, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `.ci/run` installs the rest and calls `make ci`.

Other useful targets: `make synth`, `make floorplan`, `make place`,
`make equiv`, `make bench`, `make model-test`, `make vectors`,
`make occ-test`, `make xcheck`, `make floorplan-check`, `make picture`.
Build outputs go to `build/`, which may be a link to a cache folder.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `albacore_duc.sv` is the top |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | unit and own-check testbenches; `tests/cases/` holds generated vectors |
| `constraints/` | one SDC per mode: func, shift, capture |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, scan |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, clocking, floorplan, constraints, review, integration notes |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
