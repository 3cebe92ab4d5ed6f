kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's assumed power of each macro. Sign-off adds it to the kit Liberty's own
# energies, so the drop is judged at more than the specification's figure, never less.
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = "tx_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "obs_clk"
modes = ["func", "capture"]
period_ns = 1.3333
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = "car_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dac_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "obs_data_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_dac_samples_per_kcycle"
min = 1000

[[goal]]
figure = "bench_carrier_latency_cycles"
max = 512

[[goal]]
figure = "bench_rls_update_cycles_per_band"
max = 256

# OUTLINE
# Fixed at RTL freeze: the L in a 263.52 um square box, from 53% starting utilization of the
# frozen netlist's cells, their scan growth and the nine macros. The figure is the bounding box.
[[goal]]
figure = "die_area_um2"
max = 69443
