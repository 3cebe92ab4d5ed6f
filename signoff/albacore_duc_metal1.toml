include = ["signoff/albacore_duc.limits.toml", "signoff/albacore_duc_setup.toml"]
name = "albacore_duc-metal1"
design = "build/eco/metal1/design.json"    # rtl/ and tb/ with eco/metal_revision.patch

[files]
synth = "build/eco/metal1/synth/1_2_yosys.v"
def = "build/flow/results/asap7/albacore_duc/metal1/6_final.def"
gds = "build/flow/results/asap7/albacore_duc/metal1/6_final.gds"

# FROZEN BASE LAYERS
# The fix is made in metal over the base layers of the signed-off layout. Its mask set is M1 to
# M6 with V1 to V5: the rerouted tie net of the spare had wire up to M6, and the new branches
# reach M5.
[frozen]
start = "build/flow/results/asap7/albacore_duc/base/6_final.def"
keep = [
    "base_layers",   # every cell, fill and tap where it was: no front-end mask changes
    "placement",     # no cell of the base moved or removed
    "ports",         # the block's ports and their directions
    "pins",          # pin shapes, which the chip's top routes to
    "pin_order",     # pin edges and order, equal to the base's LEF
    "outline",       # die and core
    "clock_tree",    # clock buffers, their places and sinks
]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal fix 1 changes only M1 to M6 and V1 to V5; the clock trees, the grid straps on M7 to M9, the pins and every cell stay as on the base layers, so the fix reuses the base's front-end masks and its hand-off abstract"

# FIX TARGETS
# One spare AO22 is connected. Five nets change: the AND5 output that the spare now takes, the
# new net from the spare to the existing inverter, the select and register-zero nets that each
# gain a branch to the spare, and the spare's tie net, which loses the spare's four inputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5

# FIX TESTED ON THE BASE
# The fix's testbench expects METAL_REVISION = 1, so it must fail on the base layers' netlist.
[[fault]]
name = "base_netlist_under_fix_bench"
build = "cp build/flow/results/asap7/albacore_duc/base/6_final.def build/flow/results/asap7/albacore_duc/metal1/6_final.def"
fails = "gatesim"
