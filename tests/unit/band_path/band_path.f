../../../rtl/albacore_pkg.sv
../../../rtl/nco.sv
../../../rtl/clock_gate.sv
../../../rtl/sram_256x128.sv
../../../rtl/rf2_128x64.sv
../../../models/fakeram_256x128.sv
../../../models/fakeregfile_128x64.sv
../../../rtl/basis_products.sv
../../../rtl/basis_decimator.sv
../../../rtl/basis_generator.sv
../../../rtl/weight_banks.sv
../../../rtl/cic_interpolator.sv
../../../rtl/cancel_synth.sv
../../../rtl/obs_decimator.sv
../../../rtl/obs_frontend.sv
