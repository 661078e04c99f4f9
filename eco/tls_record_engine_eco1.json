{
  "top": "tls_record_engine",
  "files": [
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/aes_gf16_mul.sv",
    "build/eco1/src/rtl/aes_gf16_inv.sv",
    "build/eco1/src/rtl/aes_sbox_front.sv",
    "build/eco1/src/rtl/aes_sbox_back.sv",
    "build/eco1/src/rtl/aes_core.sv",
    "build/eco1/src/rtl/ghash_square.sv",
    "build/eco1/src/rtl/ghash_digit_multiply.sv",
    "build/eco1/src/rtl/ghash_unit.sv",
    "build/eco1/src/rtl/key_table.sv",
    "build/eco1/src/rtl/context_fifo.sv",
    "build/eco1/src/rtl/context_jobs.sv",
    "build/eco1/src/rtl/context_keystream.sv",
    "build/eco1/src/rtl/context_controller.sv",
    "build/eco1/src/rtl/byte_aligner.sv",
    "build/eco1/src/rtl/builder_lanes.sv",
    "build/eco1/src/rtl/builder_output.sv",
    "build/eco1/src/rtl/record_builder.sv",
    "build/eco1/src/rtl/apb_core_port.sv",
    "build/eco1/src/rtl/apb_registers.sv",
    "build/eco1/src/rtl/tls_record_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tls_record_engine_tb",
    "files": [
      "build/eco1/src/tb/tls_model_pkg.sv",
      "build/eco1/src/tb/tls_stimulus_pkg.sv",
      "build/eco1/src/tb/tls_record_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 35,
    "plusargs": [
      "+test=random +seed=1 +count=300",
      "+test=backpressure +seed=2 +count=200",
      "+test=weststall +seed=3 +count=200",
      "+test=edges +seed=4",
      "+test=context +seed=5",
      "+test=workload +seed=6",
      "+test=commands +seed=7 +count=40 +apb_period_ns=10.0137 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors +seed=8 +count=200",
      "+test=reset_core +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_apb +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_both +seed=11 +apb_period_ns=10.0137 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=random +seed=12 +count=300 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tls_record_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
