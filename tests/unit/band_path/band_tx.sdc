# CLOCK
# The setup uncertainty is 30 ps above the chip's, so that a unit that meets it keeps 30 ps to spare.
create_clock -name tx_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# NEIGHBOURS
# Every input comes from a register of another unit and every output goes to one, so a
# quarter of the period is left for the wire on each side.
set_input_delay -clock tx_clk 250 [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay -clock tx_clk 250 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
