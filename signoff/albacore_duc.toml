include = "signoff/albacore_duc.limits.toml"
design = "design.json"

[vars]
final = "6_final"                          # -D final=3_place_gp judges an earlier stage's DEF

[files]
synth = "build/flow/results/asap7/albacore_duc/base/1_2_yosys.v"
def = "build/flow/results/asap7/albacore_duc/base/$final.def"
gds = "build/flow/results/asap7/albacore_duc/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TEST MODE PORT BUDGETS
# The tester drives the inputs and samples the outputs on scan_clk in shift, with half the
# shift period outside the block. In capture the APB side runs on scan_clk with its
# functional budget.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "car_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "obs_data_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
# The kit's register file models have the wrong ports and its RAM model ORs writes.
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "obs_rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["tx_rst_n", "obs_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives each reset to its flops directly, holding it through shift cycles and capture pulses"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_tx_source.request", "u_apb_regs.u_obs_source.request",
        "u_apb_regs.u_tx_target.acknowledge", "u_apb_regs.u_tx_target.starting",
        "u_apb_regs.u_obs_target.acknowledge", "u_apb_regs.u_obs_target.starting",
        "u_clock_control.u_tx_reset_sync.u_release.stage2", "u_clock_control.u_obs_reset_sync.u_release.stage2"]
reason = "APB handshake levels, and the far domains' released resets that end an access with an error, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_address", "u_apb_regs.held_write", "u_apb_regs.held_write_data",
        "u_apb_regs.u_tx_target.held_data", "u_apb_regs.u_tx_target.held_error",
        "u_apb_regs.u_obs_target.held_data", "u_apb_regs.u_obs_target.held_error"]
reason = "access and response words are held from the request until the acknowledge and are taken only on the synchronized request or acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["gen_band[*].u_obs_frontend.error_count_gray"]
reason = "Gray-coded count of the entries written to each error buffer, one bit changing per entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_obs_link.restart_toggle", "u_obs_link.realign_toggle", "u_obs_link.acknowledge_toggle"]
reason = "sync, realignment and acknowledge requests between tx and obs are toggles"

[[crossing]]
scheme = "qualified"
from = ["u_obs_link.held_index", "u_obs_link.held_band_freq"]
reason = "the restart index and band words are held beside the restart toggle and taken four obs cycles after it is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["scan_occ_trigger"]
reason = "the capture trigger is asynchronous to both fast clocks and passes a two-flop synchronizer in each clock controller"

[[crossing]]
scheme = "static"
from = ["scan_occ_sel", "scan_occ_double"]
reason = "the tester sets the capture domain and pulse count with the scan load and holds them until the next shift"

# SCAN INSERTION
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow; the ports stand in the RTL with scan_out tied low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "two lockup latches join chains across clock trees in shift: the pclk flops at the head of one chain to the obs flops behind them, and the obs flops of another chain to the tx flops behind them"

# POWER
# Each supply has bumps on its own 50 um lattice, the two lattices half a pitch apart and
# anchored 15 um from the die's lower-left corner, with none over the notch. A bump feeds
# every M9 strap of its net under its 16 um pad.
[power]
mode = "func"
corner = "SS"
# Feed points written by scripts/bump_sources.py from the 263.52 um L outline.
sources.VDD = [
    ["M9", 11.88, 15], ["M9", 22.68, 15], ["M9", 65.88, 15], ["M9", 109.08, 15], ["M9", 119.88, 15],
    ["M9", 163.08, 15], ["M9", 217.08, 15], ["M9", 11.88, 65], ["M9", 22.68, 65], ["M9", 65.88, 65],
    ["M9", 109.08, 65], ["M9", 119.88, 65], ["M9", 163.08, 65], ["M9", 217.08, 65], ["M9", 11.88, 115],
    ["M9", 22.68, 115], ["M9", 65.88, 115], ["M9", 109.08, 115], ["M9", 119.88, 115], ["M9", 163.08, 115],
    ["M9", 217.08, 115], ["M9", 11.88, 165], ["M9", 22.68, 165], ["M9", 65.88, 165], ["M9", 109.08, 165],
    ["M9", 119.88, 165], ["M9", 11.88, 215], ["M9", 22.68, 215], ["M9", 65.88, 215], ["M9", 109.08, 215],
    ["M9", 119.88, 215]
]
sources.VSS = [
    ["M9", 38.88, 40], ["M9", 82.08, 40], ["M9", 92.88, 40], ["M9", 136.08, 40], ["M9", 146.88, 40],
    ["M9", 190.08, 40], ["M9", 233.28, 40], ["M9", 244.08, 40], ["M9", 38.88, 90], ["M9", 82.08, 90],
    ["M9", 92.88, 90], ["M9", 136.08, 90], ["M9", 146.88, 90], ["M9", 190.08, 90], ["M9", 233.28, 90],
    ["M9", 244.08, 90], ["M9", 38.88, 140], ["M9", 82.08, 140], ["M9", 92.88, 140], ["M9", 38.88, 190],
    ["M9", 82.08, 190], ["M9", 92.88, 190], ["M9", 38.88, 240], ["M9", 82.08, 240], ["M9", 92.88, 240]
]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "obs_frontend"
text = ["(sine == 16'h8000) ? 16'h7fff"]
reason = "the obs NCO's sine is 0 after reset and otherwise plus or minus a quarter-wave table entry of at most 32767, so it never reads 0x8000 and the saturating arm of the conjugate is never taken"
