{
  "top": "albacore_duc",
  "files": [
    "rtl/albacore_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/basis_decimator.sv",
    "rtl/basis_generator.sv",
    "rtl/basis_products.sv",
    "rtl/cancel_synth.sv",
    "rtl/carrier_delay.sv",
    "rtl/carrier_input.sv",
    "rtl/carrier_upconverter.sv",
    "rtl/cic_interpolator.sv",
    "rtl/clock_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_multiplier.sv",
    "rtl/composite_sum.sv",
    "rtl/config_obs.sv",
    "rtl/config_tx.sv",
    "rtl/halfband_first.sv",
    "rtl/halfband_second.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_target.sv",
    "rtl/nco.sv",
    "rtl/obs_decimator.sv",
    "rtl/obs_frontend.sv",
    "rtl/obs_link.sv",
    "rtl/occ_controller.sv",
    "rtl/reset_sync.sv",
    "rtl/rf2_128x64.sv",
    "rtl/rf2_64x64.sv",
    "rtl/rls_band_control.sv",
    "rtl/rls_divider.sv",
    "rtl/rls_engine.sv",
    "rtl/rls_mac.sv",
    "rtl/rls_sequencer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_cell.sv",
    "rtl/weight_banks.sv",
    "rtl/albacore_duc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "obs_clk",
      "period_ns": 1.3333,
      "target_ns": 1.3333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "obs_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "albacore_duc_tb",
    "files": [
      "tb/albacore_duc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=open",
      "+test=workload",
      "+test=registers",
      "+test=version",
      "+test=resets +seed=1",
      "+test=restarts +seed=2",
      "+test=syncs",
      "+test=loop",
      "+test=delay",
      "+test=capture",
      "+test=lock_sync",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/albacore_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
