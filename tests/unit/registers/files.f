rtl/albacore_pkg.sv
rtl/sync_cell.sv
rtl/handshake_source.sv
rtl/handshake_target.sv
rtl/apb_regs.sv
rtl/config_tx.sv
rtl/config_obs.sv
rtl/obs_link.sv
tests/unit/registers/registers_tb.sv
