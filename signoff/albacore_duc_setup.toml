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

# SHIFT CLOCK BRANCH
# scan_pclk is scan_clk past the pclk test mux in shift (constraints/shift.sdc), so it is held to
# the limits of scan_clk.
[[timing.clock]]
name = "scan_pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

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
        "u_clock_control.u_tx_reset_sync.u_release.q", "u_clock_control.u_obs_reset_sync.u_release.q"]
reason = "APB handshake levels, and the far domains' released resets that end an access with an error, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.obs_address", "u_apb_regs.obs_write", "u_apb_regs.obs_write_data",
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
reason = "the restart index and band words are held beside the restart toggle and taken on the first obs_clk edge after the synchronized toggle changes"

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
# The spare cells (spare_*) need no entry: with their inputs on tie cells and their outputs open,
# the structure check finds nothing in them (runs/spares.rst).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "two lockup latches join chains across clock trees in shift: the pclk flops at the head of one chain to the obs flops behind them, and the obs flops of another chain to the tx flops behind them"

# POWER
# Each supply has bumps on its own 50 um lattice, the two lattices half a pitch apart and
# anchored 15 um from the die's lower-left corner, with none over the notch. A bump feeds
# every M9 strap of its net under its 16 um pad, at five points 3.2 um apart along each.
[power]
mode = "func"
corner = "SS"
# Feed points written by scripts/bump_sources.py from the 263.52 um L outline.
sources.VDD = [
    ["M9", 9.18, 8.6], ["M9", 14.58, 8.6], ["M9", 19.98, 8.6], ["M9", 57.78, 8.6], ["M9", 63.18, 8.6],
    ["M9", 68.58, 8.6], ["M9", 111.78, 8.6], ["M9", 117.18, 8.6], ["M9", 122.58, 8.6], ["M9", 160.38, 8.6],
    ["M9", 165.78, 8.6], ["M9", 171.18, 8.6], ["M9", 208.98, 8.6], ["M9", 214.38, 8.6], ["M9", 219.78, 8.6],
    ["M9", 9.18, 11.8], ["M9", 14.58, 11.8], ["M9", 19.98, 11.8], ["M9", 57.78, 11.8], ["M9", 63.18, 11.8],
    ["M9", 68.58, 11.8], ["M9", 111.78, 11.8], ["M9", 117.18, 11.8], ["M9", 122.58, 11.8], ["M9", 160.38, 11.8],
    ["M9", 165.78, 11.8], ["M9", 171.18, 11.8], ["M9", 208.98, 11.8], ["M9", 214.38, 11.8], ["M9", 219.78, 11.8],
    ["M9", 9.18, 15], ["M9", 14.58, 15], ["M9", 19.98, 15], ["M9", 57.78, 15], ["M9", 63.18, 15],
    ["M9", 68.58, 15], ["M9", 111.78, 15], ["M9", 117.18, 15], ["M9", 122.58, 15], ["M9", 160.38, 15],
    ["M9", 165.78, 15], ["M9", 171.18, 15], ["M9", 208.98, 15], ["M9", 214.38, 15], ["M9", 219.78, 15],
    ["M9", 9.18, 18.2], ["M9", 14.58, 18.2], ["M9", 19.98, 18.2], ["M9", 57.78, 18.2], ["M9", 63.18, 18.2],
    ["M9", 68.58, 18.2], ["M9", 111.78, 18.2], ["M9", 117.18, 18.2], ["M9", 122.58, 18.2], ["M9", 160.38, 18.2],
    ["M9", 165.78, 18.2], ["M9", 171.18, 18.2], ["M9", 208.98, 18.2], ["M9", 214.38, 18.2], ["M9", 219.78, 18.2],
    ["M9", 9.18, 21.4], ["M9", 14.58, 21.4], ["M9", 19.98, 21.4], ["M9", 57.78, 21.4], ["M9", 63.18, 21.4],
    ["M9", 68.58, 21.4], ["M9", 111.78, 21.4], ["M9", 117.18, 21.4], ["M9", 122.58, 21.4], ["M9", 160.38, 21.4],
    ["M9", 165.78, 21.4], ["M9", 171.18, 21.4], ["M9", 208.98, 21.4], ["M9", 214.38, 21.4], ["M9", 219.78, 21.4],
    ["M9", 9.18, 58.6], ["M9", 14.58, 58.6], ["M9", 19.98, 58.6], ["M9", 57.78, 58.6], ["M9", 63.18, 58.6],
    ["M9", 68.58, 58.6], ["M9", 111.78, 58.6], ["M9", 117.18, 58.6], ["M9", 122.58, 58.6], ["M9", 160.38, 58.6],
    ["M9", 165.78, 58.6], ["M9", 171.18, 58.6], ["M9", 208.98, 58.6], ["M9", 214.38, 58.6], ["M9", 219.78, 58.6],
    ["M9", 9.18, 61.8], ["M9", 14.58, 61.8], ["M9", 19.98, 61.8], ["M9", 57.78, 61.8], ["M9", 63.18, 61.8],
    ["M9", 68.58, 61.8], ["M9", 111.78, 61.8], ["M9", 117.18, 61.8], ["M9", 122.58, 61.8], ["M9", 160.38, 61.8],
    ["M9", 165.78, 61.8], ["M9", 171.18, 61.8], ["M9", 208.98, 61.8], ["M9", 214.38, 61.8], ["M9", 219.78, 61.8],
    ["M9", 9.18, 65], ["M9", 14.58, 65], ["M9", 19.98, 65], ["M9", 57.78, 65], ["M9", 63.18, 65],
    ["M9", 68.58, 65], ["M9", 111.78, 65], ["M9", 117.18, 65], ["M9", 122.58, 65], ["M9", 160.38, 65],
    ["M9", 165.78, 65], ["M9", 171.18, 65], ["M9", 208.98, 65], ["M9", 214.38, 65], ["M9", 219.78, 65],
    ["M9", 9.18, 68.2], ["M9", 14.58, 68.2], ["M9", 19.98, 68.2], ["M9", 57.78, 68.2], ["M9", 63.18, 68.2],
    ["M9", 68.58, 68.2], ["M9", 111.78, 68.2], ["M9", 117.18, 68.2], ["M9", 122.58, 68.2], ["M9", 160.38, 68.2],
    ["M9", 165.78, 68.2], ["M9", 171.18, 68.2], ["M9", 208.98, 68.2], ["M9", 214.38, 68.2], ["M9", 219.78, 68.2],
    ["M9", 9.18, 71.4], ["M9", 14.58, 71.4], ["M9", 19.98, 71.4], ["M9", 57.78, 71.4], ["M9", 63.18, 71.4],
    ["M9", 68.58, 71.4], ["M9", 111.78, 71.4], ["M9", 117.18, 71.4], ["M9", 122.58, 71.4], ["M9", 160.38, 71.4],
    ["M9", 165.78, 71.4], ["M9", 171.18, 71.4], ["M9", 208.98, 71.4], ["M9", 214.38, 71.4], ["M9", 219.78, 71.4],
    ["M9", 9.18, 108.6], ["M9", 14.58, 108.6], ["M9", 19.98, 108.6], ["M9", 57.78, 108.6], ["M9", 63.18, 108.6],
    ["M9", 68.58, 108.6], ["M9", 111.78, 108.6], ["M9", 117.18, 108.6], ["M9", 122.58, 108.6], ["M9", 160.38, 108.6],
    ["M9", 165.78, 108.6], ["M9", 171.18, 108.6], ["M9", 208.98, 108.6], ["M9", 214.38, 108.6], ["M9", 219.78, 108.6],
    ["M9", 9.18, 111.8], ["M9", 14.58, 111.8], ["M9", 19.98, 111.8], ["M9", 57.78, 111.8], ["M9", 63.18, 111.8],
    ["M9", 68.58, 111.8], ["M9", 111.78, 111.8], ["M9", 117.18, 111.8], ["M9", 122.58, 111.8], ["M9", 160.38, 111.8],
    ["M9", 165.78, 111.8], ["M9", 171.18, 111.8], ["M9", 208.98, 111.8], ["M9", 214.38, 111.8], ["M9", 219.78, 111.8],
    ["M9", 9.18, 115], ["M9", 14.58, 115], ["M9", 19.98, 115], ["M9", 57.78, 115], ["M9", 63.18, 115],
    ["M9", 68.58, 115], ["M9", 111.78, 115], ["M9", 117.18, 115], ["M9", 122.58, 115], ["M9", 160.38, 115],
    ["M9", 165.78, 115], ["M9", 171.18, 115], ["M9", 208.98, 115], ["M9", 214.38, 115], ["M9", 219.78, 115],
    ["M9", 9.18, 118.2], ["M9", 14.58, 118.2], ["M9", 19.98, 118.2], ["M9", 57.78, 118.2], ["M9", 63.18, 118.2],
    ["M9", 68.58, 118.2], ["M9", 111.78, 118.2], ["M9", 117.18, 118.2], ["M9", 122.58, 118.2], ["M9", 160.38, 118.2],
    ["M9", 165.78, 118.2], ["M9", 171.18, 118.2], ["M9", 208.98, 118.2], ["M9", 214.38, 118.2], ["M9", 219.78, 118.2],
    ["M9", 9.18, 121.4], ["M9", 14.58, 121.4], ["M9", 19.98, 121.4], ["M9", 57.78, 121.4], ["M9", 63.18, 121.4],
    ["M9", 68.58, 121.4], ["M9", 111.78, 121.4], ["M9", 117.18, 121.4], ["M9", 122.58, 121.4], ["M9", 160.38, 121.4],
    ["M9", 165.78, 121.4], ["M9", 171.18, 121.4], ["M9", 208.98, 121.4], ["M9", 214.38, 121.4], ["M9", 219.78, 121.4],
    ["M9", 9.18, 158.6], ["M9", 14.58, 158.6], ["M9", 19.98, 158.6], ["M9", 57.78, 158.6], ["M9", 63.18, 158.6],
    ["M9", 68.58, 158.6], ["M9", 111.78, 158.6], ["M9", 117.18, 158.6], ["M9", 122.58, 158.6], ["M9", 9.18, 161.8],
    ["M9", 14.58, 161.8], ["M9", 19.98, 161.8], ["M9", 57.78, 161.8], ["M9", 63.18, 161.8], ["M9", 68.58, 161.8],
    ["M9", 111.78, 161.8], ["M9", 117.18, 161.8], ["M9", 122.58, 161.8], ["M9", 9.18, 165], ["M9", 14.58, 165],
    ["M9", 19.98, 165], ["M9", 57.78, 165], ["M9", 63.18, 165], ["M9", 68.58, 165], ["M9", 111.78, 165],
    ["M9", 117.18, 165], ["M9", 122.58, 165], ["M9", 9.18, 168.2], ["M9", 14.58, 168.2], ["M9", 19.98, 168.2],
    ["M9", 57.78, 168.2], ["M9", 63.18, 168.2], ["M9", 68.58, 168.2], ["M9", 111.78, 168.2], ["M9", 117.18, 168.2],
    ["M9", 122.58, 168.2], ["M9", 9.18, 171.4], ["M9", 14.58, 171.4], ["M9", 19.98, 171.4], ["M9", 57.78, 171.4],
    ["M9", 63.18, 171.4], ["M9", 68.58, 171.4], ["M9", 111.78, 171.4], ["M9", 117.18, 171.4], ["M9", 122.58, 171.4],
    ["M9", 9.18, 208.6], ["M9", 14.58, 208.6], ["M9", 19.98, 208.6], ["M9", 57.78, 208.6], ["M9", 63.18, 208.6],
    ["M9", 68.58, 208.6], ["M9", 111.78, 208.6], ["M9", 117.18, 208.6], ["M9", 122.58, 208.6], ["M9", 9.18, 211.8],
    ["M9", 14.58, 211.8], ["M9", 19.98, 211.8], ["M9", 57.78, 211.8], ["M9", 63.18, 211.8], ["M9", 68.58, 211.8],
    ["M9", 111.78, 211.8], ["M9", 117.18, 211.8], ["M9", 122.58, 211.8], ["M9", 9.18, 215], ["M9", 14.58, 215],
    ["M9", 19.98, 215], ["M9", 57.78, 215], ["M9", 63.18, 215], ["M9", 68.58, 215], ["M9", 111.78, 215],
    ["M9", 117.18, 215], ["M9", 122.58, 215], ["M9", 9.18, 218.2], ["M9", 14.58, 218.2], ["M9", 19.98, 218.2],
    ["M9", 57.78, 218.2], ["M9", 63.18, 218.2], ["M9", 68.58, 218.2], ["M9", 111.78, 218.2], ["M9", 117.18, 218.2],
    ["M9", 122.58, 218.2], ["M9", 9.18, 221.4], ["M9", 14.58, 221.4], ["M9", 19.98, 221.4], ["M9", 57.78, 221.4],
    ["M9", 63.18, 221.4], ["M9", 68.58, 221.4], ["M9", 111.78, 221.4], ["M9", 117.18, 221.4], ["M9", 122.58, 221.4]
]
sources.VSS = [
    ["M9", 33.48, 33.6], ["M9", 38.88, 33.6], ["M9", 44.28, 33.6], ["M9", 82.08, 33.6], ["M9", 87.48, 33.6],
    ["M9", 92.88, 33.6], ["M9", 136.08, 33.6], ["M9", 141.48, 33.6], ["M9", 146.88, 33.6], ["M9", 184.68, 33.6],
    ["M9", 190.08, 33.6], ["M9", 195.48, 33.6], ["M9", 233.28, 33.6], ["M9", 238.68, 33.6], ["M9", 244.08, 33.6],
    ["M9", 33.48, 36.8], ["M9", 38.88, 36.8], ["M9", 44.28, 36.8], ["M9", 82.08, 36.8], ["M9", 87.48, 36.8],
    ["M9", 92.88, 36.8], ["M9", 136.08, 36.8], ["M9", 141.48, 36.8], ["M9", 146.88, 36.8], ["M9", 184.68, 36.8],
    ["M9", 190.08, 36.8], ["M9", 195.48, 36.8], ["M9", 233.28, 36.8], ["M9", 238.68, 36.8], ["M9", 244.08, 36.8],
    ["M9", 33.48, 40], ["M9", 38.88, 40], ["M9", 44.28, 40], ["M9", 82.08, 40], ["M9", 87.48, 40],
    ["M9", 92.88, 40], ["M9", 136.08, 40], ["M9", 141.48, 40], ["M9", 146.88, 40], ["M9", 184.68, 40],
    ["M9", 190.08, 40], ["M9", 195.48, 40], ["M9", 233.28, 40], ["M9", 238.68, 40], ["M9", 244.08, 40],
    ["M9", 33.48, 43.2], ["M9", 38.88, 43.2], ["M9", 44.28, 43.2], ["M9", 82.08, 43.2], ["M9", 87.48, 43.2],
    ["M9", 92.88, 43.2], ["M9", 136.08, 43.2], ["M9", 141.48, 43.2], ["M9", 146.88, 43.2], ["M9", 184.68, 43.2],
    ["M9", 190.08, 43.2], ["M9", 195.48, 43.2], ["M9", 233.28, 43.2], ["M9", 238.68, 43.2], ["M9", 244.08, 43.2],
    ["M9", 33.48, 46.4], ["M9", 38.88, 46.4], ["M9", 44.28, 46.4], ["M9", 82.08, 46.4], ["M9", 87.48, 46.4],
    ["M9", 92.88, 46.4], ["M9", 136.08, 46.4], ["M9", 141.48, 46.4], ["M9", 146.88, 46.4], ["M9", 184.68, 46.4],
    ["M9", 190.08, 46.4], ["M9", 195.48, 46.4], ["M9", 233.28, 46.4], ["M9", 238.68, 46.4], ["M9", 244.08, 46.4],
    ["M9", 33.48, 83.6], ["M9", 38.88, 83.6], ["M9", 44.28, 83.6], ["M9", 82.08, 83.6], ["M9", 87.48, 83.6],
    ["M9", 92.88, 83.6], ["M9", 136.08, 83.6], ["M9", 141.48, 83.6], ["M9", 146.88, 83.6], ["M9", 184.68, 83.6],
    ["M9", 190.08, 83.6], ["M9", 195.48, 83.6], ["M9", 233.28, 83.6], ["M9", 238.68, 83.6], ["M9", 244.08, 83.6],
    ["M9", 33.48, 86.8], ["M9", 38.88, 86.8], ["M9", 44.28, 86.8], ["M9", 82.08, 86.8], ["M9", 87.48, 86.8],
    ["M9", 92.88, 86.8], ["M9", 136.08, 86.8], ["M9", 141.48, 86.8], ["M9", 146.88, 86.8], ["M9", 184.68, 86.8],
    ["M9", 190.08, 86.8], ["M9", 195.48, 86.8], ["M9", 233.28, 86.8], ["M9", 238.68, 86.8], ["M9", 244.08, 86.8],
    ["M9", 33.48, 90], ["M9", 38.88, 90], ["M9", 44.28, 90], ["M9", 82.08, 90], ["M9", 87.48, 90],
    ["M9", 92.88, 90], ["M9", 136.08, 90], ["M9", 141.48, 90], ["M9", 146.88, 90], ["M9", 184.68, 90],
    ["M9", 190.08, 90], ["M9", 195.48, 90], ["M9", 233.28, 90], ["M9", 238.68, 90], ["M9", 244.08, 90],
    ["M9", 33.48, 93.2], ["M9", 38.88, 93.2], ["M9", 44.28, 93.2], ["M9", 82.08, 93.2], ["M9", 87.48, 93.2],
    ["M9", 92.88, 93.2], ["M9", 136.08, 93.2], ["M9", 141.48, 93.2], ["M9", 146.88, 93.2], ["M9", 184.68, 93.2],
    ["M9", 190.08, 93.2], ["M9", 195.48, 93.2], ["M9", 233.28, 93.2], ["M9", 238.68, 93.2], ["M9", 244.08, 93.2],
    ["M9", 33.48, 96.4], ["M9", 38.88, 96.4], ["M9", 44.28, 96.4], ["M9", 82.08, 96.4], ["M9", 87.48, 96.4],
    ["M9", 92.88, 96.4], ["M9", 136.08, 96.4], ["M9", 141.48, 96.4], ["M9", 146.88, 96.4], ["M9", 184.68, 96.4],
    ["M9", 190.08, 96.4], ["M9", 195.48, 96.4], ["M9", 233.28, 96.4], ["M9", 238.68, 96.4], ["M9", 244.08, 96.4],
    ["M9", 33.48, 133.6], ["M9", 38.88, 133.6], ["M9", 44.28, 133.6], ["M9", 82.08, 133.6], ["M9", 87.48, 133.6],
    ["M9", 92.88, 133.6], ["M9", 33.48, 136.8], ["M9", 38.88, 136.8], ["M9", 44.28, 136.8], ["M9", 82.08, 136.8],
    ["M9", 87.48, 136.8], ["M9", 92.88, 136.8], ["M9", 33.48, 140], ["M9", 38.88, 140], ["M9", 44.28, 140],
    ["M9", 82.08, 140], ["M9", 87.48, 140], ["M9", 92.88, 140], ["M9", 33.48, 143.2], ["M9", 38.88, 143.2],
    ["M9", 44.28, 143.2], ["M9", 82.08, 143.2], ["M9", 87.48, 143.2], ["M9", 92.88, 143.2], ["M9", 33.48, 146.4],
    ["M9", 38.88, 146.4], ["M9", 44.28, 146.4], ["M9", 82.08, 146.4], ["M9", 87.48, 146.4], ["M9", 92.88, 146.4],
    ["M9", 33.48, 183.6], ["M9", 38.88, 183.6], ["M9", 44.28, 183.6], ["M9", 82.08, 183.6], ["M9", 87.48, 183.6],
    ["M9", 92.88, 183.6], ["M9", 33.48, 186.8], ["M9", 38.88, 186.8], ["M9", 44.28, 186.8], ["M9", 82.08, 186.8],
    ["M9", 87.48, 186.8], ["M9", 92.88, 186.8], ["M9", 33.48, 190], ["M9", 38.88, 190], ["M9", 44.28, 190],
    ["M9", 82.08, 190], ["M9", 87.48, 190], ["M9", 92.88, 190], ["M9", 33.48, 193.2], ["M9", 38.88, 193.2],
    ["M9", 44.28, 193.2], ["M9", 82.08, 193.2], ["M9", 87.48, 193.2], ["M9", 92.88, 193.2], ["M9", 33.48, 196.4],
    ["M9", 38.88, 196.4], ["M9", 44.28, 196.4], ["M9", 82.08, 196.4], ["M9", 87.48, 196.4], ["M9", 92.88, 196.4],
    ["M9", 33.48, 233.6], ["M9", 38.88, 233.6], ["M9", 44.28, 233.6], ["M9", 82.08, 233.6], ["M9", 87.48, 233.6],
    ["M9", 92.88, 233.6], ["M9", 33.48, 236.8], ["M9", 38.88, 236.8], ["M9", 44.28, 236.8], ["M9", 82.08, 236.8],
    ["M9", 87.48, 236.8], ["M9", 92.88, 236.8], ["M9", 33.48, 240], ["M9", 38.88, 240], ["M9", 44.28, 240],
    ["M9", 82.08, 240], ["M9", 87.48, 240], ["M9", 92.88, 240], ["M9", 33.48, 243.2], ["M9", 38.88, 243.2],
    ["M9", 44.28, 243.2], ["M9", 82.08, 243.2], ["M9", 87.48, 243.2], ["M9", 92.88, 243.2], ["M9", 33.48, 246.4],
    ["M9", 38.88, 246.4], ["M9", 44.28, 246.4], ["M9", 82.08, 246.4], ["M9", 87.48, 246.4], ["M9", 92.88, 246.4]
]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "obs_frontend"
text = ["(sine == 16'h8000) ? 16'h7fff"]
reason = "the obs NCO's sine is 0 after reset and otherwise plus or minus a quarter-wave table entry of at most 32767, so it never reads 0x8000 and the saturating arm of the conjugate is never taken"
