{
  "top": "anglesite_cabac",
  "files": [
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/se_demux.sv",
    "rtl/log2_eighths.sv",
    "rtl/band_flags.sv",
    "rtl/cplx_pass.sv",
    "rtl/act_map.sv",
    "rtl/rate_ctrl.sv",
    "rtl/engine_input_fifo.sv",
    "rtl/binarizer.sv",
    "rtl/bin_buffer.sv",
    "rtl/lps_range_table.sv",
    "rtl/state_transition.sv",
    "rtl/context_cache.sv",
    "rtl/context_init.sv",
    "rtl/arith_coder.sv",
    "rtl/carry_resolver.sv",
    "rtl/emulation_prevention.sv",
    "rtl/staging_buffer.sv",
    "rtl/bit_packer.sv",
    "rtl/cabac_engine.sv",
    "rtl/bs_arbiter.sv",
    "rtl/anglesite_cabac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "anglesite_cabac_tb",
    "files": [
      "tb/anglesite_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ctx_repeat",
      "+test=padding",
      "+test=quantizer",
      "+test=frame_cap +seed=1",
      "+test=reset_ring +seed=1",
      "+test=reset_traffic +seed=1",
      "+test=stalls +seed=1",
      "+test=ring +seed=1",
      "+test=interleave",
      "+test=stalls +seed=2 +case=padding",
      "+test=stalls +seed=3 +case=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/anglesite_cabac.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbin_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
