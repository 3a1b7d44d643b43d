{
  "top": "mizzen_prq",
  "files": [
    "build/fixed/source/rtl/prq_clock_gate.v",
    "build/fixed/source/rtl/prq_cmd.v",
    "build/fixed/source/rtl/prq_complete.v",
    "build/fixed/source/rtl/prq_cpl_queue.v",
    "build/fixed/source/rtl/prq_drain.v",
    "build/fixed/source/rtl/prq_egress.v",
    "build/fixed/source/rtl/prq_fence.v",
    "build/fixed/source/rtl/prq_group_tracker.v",
    "build/fixed/source/rtl/prq_ingress.v",
    "build/fixed/source/rtl/prq_queue_store.v",
    "build/fixed/source/rtl/prq_record_alloc.v",
    "build/fixed/source/rtl/prq_reg_bridge.v",
    "build/fixed/source/rtl/prq_regs.v",
    "build/fixed/source/rtl/prq_reset_sync.v",
    "build/fixed/source/rtl/prq_rf_64x64.v",
    "build/fixed/source/rtl/prq_sram_256x32.v",
    "build/fixed/source/rtl/prq_sram_256x34.v",
    "build/fixed/source/rtl/prq_sram_256x64.v",
    "build/fixed/source/rtl/prq_sync.v",
    "build/fixed/source/rtl/prq_walk_match.v",
    "build/fixed/source/rtl/prq_walker_if.v",
    "build/fixed/source/rtl/mizzen_prq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mizzen_prq_tb",
    "files": [
      "build/fixed/bench/tb/sram/fakeram_256x64.v",
      "build/fixed/bench/tb/sram/fakeram7_256x32.v",
      "build/fixed/bench/tb/sram/fakeram7_256x34.v",
      "build/fixed/bench/tb/sram/fakeregfile_64x64.v",
      "build/fixed/bench/tb/cells/ICGx2_ASAP7_75t_L.v",
      "model/prq_model.sv",
      "build/fixed/bench/tb/mizzen_prq_tb.sv"
    ],
    "inc": [
      "build/fixed/bench/tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=translate",
      "+test=fence +then=reg_reset_pairs +then_period_ns=40.0",
      "+test=marked_walk +then=icpl_rate",
      "+test=pages",
      "+test=pages +seed=4",
      "+test=core_reset +then=core_reset_sweep",
      "+test=reg_reset +then=reg_reset_sweep",
      "+test=regs +then=reg_reset_clear",
      "+test=stalls +seed=13 +then=reset_sweeps +then_period_ns=3.0",
      "+test=random +seed=1",
      "+test=random +seed=14"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/prq_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_900.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completion_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
