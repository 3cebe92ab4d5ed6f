# CLOCKS
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

create_clock -name obs_clk -period 1333.3 [get_ports obs_clk]
set_clock_uncertainty -setup 40 [get_clocks obs_clk]
set_clock_uncertainty -hold 8 [get_clocks obs_clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# A clock created again is ideal, so the reading after the clock tree propagates them again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Mission mode: the pclk test mux takes pclk and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports scan_mode]
# Both clock controllers pass their fast clocks and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_clk low in mission mode.
set_case_analysis 0 [get_ports scan_clk]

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
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_reference -max 4000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 4000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# SCAN PORTS
# With scan_en low, scan_in reaches only the SI pins of the chain heads, which no flop
# takes. It has no clock in this mode, so one tx period bounds the wire and hold is not
# checked. scan_out is held low by its gate on scan_mode here and has no path to time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# RESETS
# Each reset is asynchronous and reaches only the two flops of its synchronizer here. One
# period of its domain bounds the assertion, and the release is retimed by the synchronizer,
# so removal is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports tx_rst_n] -to [get_clocks tx_clk]
set_false_path -hold -from [get_ports tx_rst_n]
set_max_delay 1333.3 -ignore_clock_latency -from [get_ports obs_rst_n] -to [get_clocks obs_clk]
set_false_path -hold -from [get_ports obs_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
set_false_path -hold -from [get_ports presetn]

# CLOCK CONTROLLER INPUTS
# scan_occ_trigger is asynchronous to both fast clocks and is synchronized in each
# controller, and scan_occ_sel and scan_occ_double are held by the tester for a whole
# pattern. One fast period bounds each, without a hold check.
set occ_inputs [get_ports {scan_occ_trigger scan_occ_sel scan_occ_double}]
set_max_delay 1000 -ignore_clock_latency -from $occ_inputs -to [get_clocks tx_clk]
set_max_delay 1333.3 -ignore_clock_latency -from $occ_inputs -to [get_clocks obs_clk]
set_false_path -hold -from $occ_inputs

# CROSSINGS
# APB accesses reach tx and obs by request-acknowledge handshakes whose address and data
# are held until the acknowledge returns, and status comes back the same way. Only the
# request and acknowledge toggles are sampled, by two-flop synchronizers. None of these is
# an at-speed path: each is bounded by one period of the receiving clock, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks tx_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks pclk]
set_max_delay 1333.3 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks obs_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks pclk]

# The error buffer's write count reaches tx Gray coded through a synchronizer, and the
# words it counts are read only after the count shows them. One tx period also keeps the
# skew between count bits under one sampling period, as the Gray code needs.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks obs_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks obs_clk] -to [get_clocks tx_clk]

# Sync, realignment and band enables reach obs as toggles through synchronizers, with the
# restart index and band words held beside them until the acknowledge toggle returns.
set_max_delay 1333.3 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks obs_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks obs_clk]
