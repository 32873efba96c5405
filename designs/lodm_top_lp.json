{
  "top": "lodm_top",
  "files": [
    "rtl/lodm_pkg.sv",
    "rtl/lodm_sync.sv",
    "rtl/lodm_reset_sync.sv",
    "rtl/lodm_clock_gate.sv",
    "rtl/lodm_fifo.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_32x46.sv",
    "rtl/lodm_frame.sv",
    "rtl/lodm_omfi.sv",
    "rtl/lodm_bip.sv",
    "rtl/lodm_psi.sv",
    "rtl/lodm_jc.sv",
    "rtl/lodm_writer.sv",
    "rtl/lodm_slice_config.sv",
    "rtl/lodm_slice.sv",
    "rtl/lodm_slotlist.sv",
    "rtl/lodm_jc_router.sv",
    "rtl/lodm_engine.sv",
    "rtl/lodm_request_queue.sv",
    "rtl/lodm_scheduler.sv",
    "rtl/lodm_crossbar.sv",
    "rtl/lodm_outbuf.sv",
    "rtl/lodm_apb.sv",
    "rtl/lodm_regs.sv",
    "rtl/lodm_top.sv"
  ],
  "inc": [],
  "defines": [
    "LODM_LOW_POWER"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_sl0",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_sl1",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_sl2",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_sl3",
      "period_ns": 1.1429,
      "target_ns": 1.1429
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sl0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sl1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sl2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sl3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lodm_tb",
    "files": [
      "tb/lodm_tb_pkg.sv",
      "tb/lodm_tb_source.sv",
      "tb/lodm_tb_port.sv",
      "tb/lodm_tb_apb.sv",
      "tb/lodm_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=port26",
      "+test=r2",
      "+test=gmp",
      "+test=alarms",
      "+test=ready",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resetsweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=jcstep",
      "+test=msi",
      "+test=overflow",
      "+test=drift"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lodm_model",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "lodm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lodm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "w11 memlib two-clock FIFO (fifo_2c_dram)",
      "ITU-T G.709"
    ]
  }
}
