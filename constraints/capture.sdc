# CLOCKS
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

create_clock -name obs_clk -period 1333.3 [get_ports obs_clk]
set_clock_uncertainty -setup 40 [get_clocks obs_clk]
set_clock_uncertainty -hold 8 [get_clocks obs_clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# A clock created again is ideal, so the reading after the clock tree propagates them again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan mode: the pclk test mux takes scan_clk and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# pclk stops behind the test mux in scan mode and is held by the tester.
set_case_analysis 0 [get_ports pclk]

# Capture: scan_en is low at every capture pulse, so each clock controller's output mux is
# held on its pulse path at the mux cells' own select pins. The scan_en port itself stays
# free, so that its settling time to the flops is checked below.
set_case_analysis 0 [get_pins {u_clock_control.u_*_occ.u_mux.u_select_inverter/A u_clock_control.u_*_occ.u_mux.u_cell/B2}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so their delays carry 10% instead of 5%.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# CARRIER INPUT AND DAC OUTPUT
set tx_reference [at_mean_arrival tx_clk]
set carrier_inputs [get_ports {car_tdata[*] car_tvalid}]
set_input_delay {*}$tx_reference -max 450 $carrier_inputs
set_input_delay {*}$tx_reference -min 0 $carrier_inputs
set_output_delay {*}$tx_reference -max 350 [get_ports {dac_data[*]}]
set_output_delay {*}$tx_reference -min 0 [get_ports {dac_data[*]}]

# OBSERVATION INPUT
set obs_reference [at_mean_arrival obs_clk]
set observation_inputs [get_ports {obs_data_i[*] obs_data_q[*]}]
set_input_delay {*}$obs_reference -max 700 $observation_inputs
set_input_delay {*}$obs_reference -min 0 $observation_inputs

# APB
# The APB side runs on scan_clk here and keeps its functional 4.0 ns budget against it.
set apb_reference [at_mean_arrival scan_clk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# SCAN ENABLE
# A controller gives its first pulse only after scan_en has been low for four of its own
# cycles, so scan_en must settle at every fast flop within four fast periods and at the
# scan_clk flops within one shift period. No edge of scan_en is captured, so hold is cut.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tx_clk]
set_max_delay 5333.2 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks obs_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks scan_clk]
set_false_path -hold -from [get_ports scan_en]

# SCAN DATA
# scan_in and scan_out carry data only in shift. Here scan_in reaches the SI pins of the
# chain heads, which no flop takes at a capture pulse, and scan_out repeats the chain tails,
# which the tester reads only after the next shift starts. One tx period bounds each wire.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# RESETS
# With the synchronizers bypassed, each reset port reaches every flop of its domain and the
# far-reset synchronizers of the APB side directly. The tester holds the resets through the
# capture pulses, so one tx period bounds each wire and removal is not checked.
set reset_inputs [get_ports {tx_rst_n obs_rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CONTROLLER INPUTS
# scan_occ_trigger is asynchronous to both fast clocks and is synchronized in each
# controller, and scan_occ_sel and scan_occ_double are held by the tester for a whole
# pattern. One fast period bounds each, without a hold check.
set occ_inputs [get_ports {scan_occ_trigger scan_occ_sel scan_occ_double}]
set_max_delay 1000 -ignore_clock_latency -from $occ_inputs -to [get_clocks tx_clk]
set_max_delay 1333.3 -ignore_clock_latency -from $occ_inputs -to [get_clocks obs_clk]
set_false_path -hold -from $occ_inputs

# CROSSINGS
# The APB side runs on scan_clk here, and the crossings are the same handshakes as in
# mission mode: held address and data, with only the request and acknowledge toggles
# sampled by two-flop synchronizers. Each is bounded by one period of the receiving clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks scan_clk]
set_max_delay 1333.3 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks obs_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks scan_clk]

# The error buffer's Gray-coded write count, bounded by one tx period so that the skew
# between its bits stays under one sampling period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks tx_clk]

# Sync and enable toggles to obs, with their held index and band words.
set_max_delay 1333.3 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks obs_clk]
