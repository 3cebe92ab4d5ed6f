../../../rtl/albacore_pkg.sv
../../../rtl/nco.sv
../../../rtl/complex_multiplier.sv
../../../rtl/carrier_input.sv
../../../rtl/carrier_delay.sv
../../../rtl/halfband_first.sv
../../../rtl/halfband_second.sv
../../../rtl/composite_sum.sv
../../../rtl/carrier_upconverter.sv
../../../rtl/clock_gate.sv
../../../rtl/rf2_128x64.sv
../../../models/fakeregfile_128x64.sv
carrier_path_tb.sv
