{
  "top": "imc",
  "files": [
    "build/lp1/src/rtl/imc_sync.sv",
    "build/lp1/src/rtl/imc_clock_mux.sv",
    "build/lp1/src/rtl/imc_clock_gate.sv",
    "build/lp1/src/rtl/imc_reset_sync.sv",
    "build/lp1/src/rtl/imc_ibuf_ram.sv",
    "build/lp1/src/rtl/imc_obuf_ram.sv",
    "build/lp1/src/rtl/imc_coef_ram.sv",
    "build/lp1/src/rtl/imc_sincos_rom.sv",
    "build/lp1/src/rtl/imc_in_writer.sv",
    "build/lp1/src/rtl/imc_out_reader.sv",
    "build/lp1/src/rtl/imc_ring_node.sv",
    "build/lp1/src/rtl/imc_config.sv",
    "build/lp1/src/rtl/imc_scheduler.sv",
    "build/lp1/src/rtl/imc_term_gen.sv",
    "build/lp1/src/rtl/imc_mixer.sv",
    "build/lp1/src/rtl/imc_fir.sv",
    "build/lp1/src/rtl/imc_summing.sv",
    "build/lp1/src/rtl/imc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/lp1/src/model/imc_model_pkg.sv",
      "build/lp1/src/tb/imc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_dfe",
      "+test=reset_ring",
      "+test=coef",
      "+test=enable",
      "+test=framing",
      "+test=overload",
      "+test=order",
      "+test=random +seed=11",
      "+test=skip_seven",
      "+test=window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lp1/src/model/imc_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "build/lp1/src/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "build/lp1/src/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_32x46",
      "model": "build/lp1/src/macros/fakeram_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
