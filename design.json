{
  "top": "ntt_engine",
  "files": [
    "rtl/ntt_pkg.sv",
    "rtl/ntt_address_gen.sv",
    "rtl/ntt_butterfly.sv",
    "rtl/ntt_carry_save_tree.sv",
    "rtl/ntt_clock_gate.sv",
    "rtl/ntt_constant_multiplier.sv",
    "rtl/ntt_data_buffer.sv",
    "rtl/ntt_egress.sv",
    "rtl/ntt_engine.sv",
    "rtl/ntt_gated_register.sv",
    "rtl/ntt_ingress.sv",
    "rtl/ntt_lane_multiplier.sv",
    "rtl/ntt_mod_add_sub.sv",
    "rtl/ntt_montgomery_reduce.sv",
    "rtl/ntt_output_staging.sv",
    "rtl/ntt_read_crossbar.sv",
    "rtl/ntt_reset.sv",
    "rtl/ntt_sequencer.sv",
    "rtl/ntt_sram.sv",
    "rtl/ntt_stage_counter.sv",
    "rtl/ntt_table_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ntt_engine_tb",
    "files": [
      "tb/ntt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=inverse",
      "+test=coset_reload",
      "+test=gapped",
      "+test=framing",
      "+test=reset",
      "+test=entry0",
      "+test=eco2_segments",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ntt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_1067.mk",
    "sdc": [
      "constraints/ntt_engine.sdc"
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
