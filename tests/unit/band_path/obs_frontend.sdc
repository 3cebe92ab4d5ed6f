# CLOCKS
# Each setup uncertainty is 30 ps above the chip's, so that a unit that meets it keeps 30 ps to spare.
create_clock -name obs_clk -period 1333.3 [get_ports clk]
create_clock -name tx_clk -period 1000 [get_ports read_clk]
set_clock_uncertainty -setup 70 [get_clocks obs_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# CROSSING
# The error buffer is written on the obs clock and read on the tx clock. The tx side reads an
# entry only after the Gray count, which moves one obs cycle after the write, has passed its
# synchronizer, so the macro's two ports never time against each other.
set_clock_groups -asynchronous -group [get_clocks obs_clk] -group [get_clocks tx_clk]

# NEIGHBOURS
# A quarter of each period is left for the wire on each side.
set_input_delay -clock obs_clk 333 [get_ports {obs_sample* restart* band_freq*}]
set_input_delay -clock tx_clk 250 [get_ports {error_read_enable error_read_address*}]
set_output_delay -clock obs_clk 333 [get_ports {obs_index* error_count_gray*}]
set_output_delay -clock tx_clk 250 [get_ports {error_read_data*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk read_clk}]]
set_load 4 [all_outputs]
