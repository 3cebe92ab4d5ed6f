# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The pclk test mux passes scan_clk to the APB registers, whose tree is reached about 110 ps (FF)
# to 170 ps (SS) ahead of the tx tree that sets scan_clk's mean. The branch is named as a clock of
# its own, so that the APB ports count from the mean of the registers that drive and take them,
# as they count from pclk's in mission mode. It has scan_clk's waveform and uncertainty, and stays
# timed against scan_clk, with which it shares the source.
create_generated_clock -name scan_pclk -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins u_clock_control.u_pclk_mux.u_cell/Y]
set_clock_uncertainty -setup 300 [get_clocks scan_pclk]
set_clock_uncertainty -hold 8 [get_clocks scan_pclk]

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
# While the chains shift, every scan flop here and in the top takes its scan input, the tester
# holds the functional inputs and reads no functional output, so no value crosses these ports.
# They keep the scan budget, counted from the tree of the port flops, so that each port stays
# clocked with its hold check and its wire is bounded by the shift period.
set functional_inputs [get_ports {car_tdata[*] car_tvalid obs_data_i[*] obs_data_q[*]}]
set functional_outputs [get_ports {dac_data[*]}]
set_input_delay {*}$scan_reference -max 5000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs
set_output_delay {*}$scan_reference -max 5000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# The APB side counts from the pclk branch, as the top's APB registers sit on its own pclk tree.
set apb_reference [at_mean_arrival scan_pclk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_reference -max 5000 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 5000 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# RESETS
# With the synchronizers bypassed, each reset port reaches every flop of its domain
# directly. The tester changes it only between shift cycles, so one shift period bounds
# the wire and removal is not checked.
set reset_inputs [get_ports {tx_rst_n obs_rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs -to [get_clocks {scan_clk scan_pclk}]
set_false_path -hold -from $reset_inputs

