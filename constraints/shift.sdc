# CLOCKS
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
# Shift: both clock controllers pass scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# pclk stops behind the test mux in scan mode and is held by the tester.
set_case_analysis 0 [get_ports pclk]
# In shift the fast clocks reach only the pulse generators inside the clock controllers,
# which scan_en holds idle, so they are held low and only scan_clk is timed.
set_case_analysis 0 [get_ports {tx_clk obs_clk}]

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

# SCAN DATA
# The tester drives scan_in and samples scan_out at the chip's pins on scan_clk. Half of the
# 10 ns shift period is left outside the block for pads, package and tester skew, and the
# other half covers the wires from the south edge to the chain heads and tails.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# While the chains shift, the tester holds the functional inputs and reads no functional
# output, but the port flops run on scan_clk, so these ports keep the scan budget.
set functional_inputs [get_ports {car_tdata[*] car_tvalid obs_data_i[*] obs_data_q[*] apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set functional_outputs [get_ports {dac_data[*] apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$scan_reference -max 5000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 5000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# RESETS
# With the synchronizers bypassed, each reset port reaches every flop of its domain
# directly. The tester changes it only between shift cycles, so one scan_clk period bounds
# the wire and removal is not checked.
set reset_inputs [get_ports {tx_rst_n obs_rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs -to [get_clocks scan_clk]
set_false_path -hold -from $reset_inputs

