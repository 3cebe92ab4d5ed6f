# CLOCK
create_clock -name tx_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORTS
# Inputs leave registers of the neighbouring units and outputs enter them, so each side
# gets a quarter of the period for the wire between the units. The reset comes from the
# synchronizer at the top, and its tree is built in layout.
set unit_inputs [get_ports {frame_start sample_index* obs_acknowledged band_config* history_valid* history_data* error_read_data* error_count_gray* ring_data* ring_hit* weight_read_data* weight_swapped*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $unit_inputs
set_input_delay -clock tx_clk -max 250 $unit_inputs
set_input_delay -clock tx_clk -min 0 $unit_inputs
set_input_delay -clock tx_clk 0 [get_ports rst_n]
set_output_delay -clock tx_clk -max 250 [all_outputs]
set_output_delay -clock tx_clk -min 0 [all_outputs]
set_load 4 [all_outputs]
