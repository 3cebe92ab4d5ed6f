../../../rtl/nco.sv
../../../rtl/complex_multiplier.sv
arithmetic_tb.sv
