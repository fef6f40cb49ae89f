{
  "top": "orpine_sf",
  "files": [
    "build/lowpower/src/rtl/sf_clock_gate.v",
    "build/lowpower/src/rtl/sf_sync.v",
    "build/lowpower/src/rtl/sf_reset_select.v",
    "build/lowpower/src/rtl/sf_sram_128x64.v",
    "build/lowpower/src/rtl/sf_port_in.v",
    "build/lowpower/src/rtl/sf_port_filter.v",
    "build/lowpower/src/rtl/sf_range.v",
    "build/lowpower/src/rtl/sf_stream.v",
    "build/lowpower/src/rtl/sf_wrap.v",
    "build/lowpower/src/rtl/sf_snoop_cache.v",
    "build/lowpower/src/rtl/sf_fwd_queue.v",
    "build/lowpower/src/rtl/sf_fwd_merge.v",
    "build/lowpower/src/rtl/sf_fill_in.v",
    "build/lowpower/src/rtl/sf_cfg.v",
    "build/lowpower/src/rtl/sf_mbist.v",
    "build/lowpower/src/rtl/orpine_sf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "orpine_sf_tb",
    "files": [
      "build/lowpower/src/tb/models/fakeregfile_128x64.v",
      "build/lowpower/src/tb/sf_ref_model.sv",
      "build/lowpower/src/tb/orpine_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault +sram_fault=slice[2].u_snoop_cache +fault_macros=30",
      "+test=bist_fault +sram_stuck0=slice[0].u_snoop_cache.u_fill_copy +sram_coupling=slice[3].u_snoop_cache.u_snoop_copy +fault_macros=42",
      "+test=config",
      "+test=wrap",
      "+test=stream",
      "+test=directed",
      "+test=defeature"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lowpower/src/tb/sf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "lowpower_1100mhz/config.mk",
    "sdc": [
      "grade_1100mhz/orpine_sf.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of the Blue Gene/P Snoop Filter (HPCA 2008)"
    ]
  }
}
