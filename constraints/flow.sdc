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

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# A clock created again is ideal, so the reading after the clock tree propagates them again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# Register clock pins are held to 60 ps at the typical corner. An aim of 50 ps at the slow corner
# keeps that with margin, and lets the tree's leaves drive more pins than the library's pace would.
set_max_transition -clock_path 50 [all_clocks]

# MODES
# The layout is built for all three modes at once. scan_mode and scan_en stay free, so the
# fast clocks and scan_clk both reach every scan flop and the shift paths get hold repair.
# scan_clk stands for shift here, where the fast clocks are stopped and pclk is held, so it is
# never timed against them. Its capture-mode role on the APB side uses the same wires as pclk,
# which the crossings below bound.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {tx_clk obs_clk pclk}]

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
# The shift budget of the mode constraints: half of the 10 ns period is left outside the block.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 5000 [get_ports {scan_in[*]}]
# The tree's reference register for the mean arrival is picked before routing, and in the first
# routed run sign-off's mean came up to 25 ps later than the layout's. The chain heads' short paths
# from scan_in are therefore given 30 ps of extra hold here.
set_input_delay {*}$scan_reference -min -30 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]

# While the chains shift, the port flops run on scan_clk, so the functional ports keep the shift
# budget too, beside their mission budgets, and get hold repair for it.
set functional_inputs [get_ports {car_tdata[*] car_tvalid obs_data_i[*] obs_data_q[*]}]
set functional_outputs [get_ports {dac_data[*]}]
set_input_delay {*}$scan_reference -max 5000 -add_delay $functional_inputs
set_input_delay {*}$scan_reference -min 0 -add_delay $functional_inputs
set_output_delay {*}$scan_reference -max 5000 -add_delay $functional_outputs
set_output_delay {*}$scan_reference -min 0 -add_delay $functional_outputs

# The APB registers sit behind the pclk test mux, on a tree that scan_clk reaches well ahead of the
# tx tree. Their shift budget counts from scan_clk at the register that the pclk mean picks, which
# is what shift.sdc reads from the branch's own clock there.
set apb_scan_reference [lreplace $apb_reference 1 1 scan_clk]
set_input_delay {*}$apb_scan_reference -max 5000 -add_delay $apb_inputs
set_input_delay {*}$apb_scan_reference -min 0 -add_delay $apb_inputs
set_output_delay {*}$apb_scan_reference -max 5000 -add_delay $apb_outputs
set_output_delay {*}$apb_scan_reference -min 0 -add_delay $apb_outputs

# scan_en settles within four fast periods at the fast flops, as in capture, and within one
# shift period at the scan_clk flops. No edge of it is captured, so hold is cut.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tx_clk]
set_max_delay 5333.2 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks obs_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {pclk scan_clk}]
set_false_path -hold -from [get_ports scan_en]

# scan_mode is held for a whole test session and changes only with every clock stopped. One
# shift period bounds it, without hold.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# RESETS
# In scan mode each reset port reaches the flops of its domain through the synchronizer
# bypass. The capture bound of one tx period covers that wire and the synchronizers' own
# inputs, and the release is retimed or held by the tester, so removal is not checked.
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
