rtl/albacore_pkg.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/rf2_64x64.sv
models/fakeregfile_64x64.sv
rtl/rls_mac.sv
rtl/rls_divider.sv
rtl/rls_band_control.sv
rtl/rls_sequencer.sv
rtl/rls_engine.sv
tests/unit/rls_engine/rls_engine_tb.sv
