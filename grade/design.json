{
  "top": "imc",
  "files": [
    "build/eco1/src/rtl/imc_sync.sv",
    "build/eco1/src/rtl/imc_clock_mux.sv",
    "build/eco1/src/rtl/imc_clock_gate.sv",
    "build/eco1/src/rtl/imc_reset_sync.sv",
    "build/eco1/src/rtl/imc_ibuf_ram.sv",
    "build/eco1/src/rtl/imc_obuf_ram.sv",
    "build/eco1/src/rtl/imc_coef_ram.sv",
    "build/eco1/src/rtl/imc_sincos_rom.sv",
    "build/eco1/src/rtl/imc_in_writer.sv",
    "build/eco1/src/rtl/imc_out_reader.sv",
    "build/eco1/src/rtl/imc_ring_node.sv",
    "build/eco1/src/rtl/imc_config.sv",
    "build/eco1/src/rtl/imc_scheduler.sv",
    "build/eco1/src/rtl/imc_term_gen.sv",
    "build/eco1/src/rtl/imc_mixer.sv",
    "build/eco1/src/rtl/imc_fir.sv",
    "build/eco1/src/rtl/imc_summing.sv",
    "build/eco1/src/rtl/imc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "dfe_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imc_tb",
    "files": [
      "build/eco1/src/model/imc_model_pkg.sv",
      "build/eco1/src/tb/imc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +period_ns=0.909",
      "+test=reset_core +period_ns=0.909",
      "+test=reset_dfe +period_ns=0.909",
      "+test=reset_ring +period_ns=0.909",
      "+test=coef +period_ns=0.909",
      "+test=enable +period_ns=0.909",
      "+test=framing +period_ns=0.909",
      "+test=overload +period_ns=0.909",
      "+test=order +period_ns=0.909",
      "+test=random +seed=11 +period_ns=0.909",
      "+test=random +seed=23 +period_ns=0.909",
      "+test=window +period_ns=0.909"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/imc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/eco1/src/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/eco1/src/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_32x46",
      "model": "build/eco1/src/macros/fakeram_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_1g1.sdc"
    ]
  },
  "goal": {
    "figure": "bench_term_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
