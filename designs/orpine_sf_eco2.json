{
  "top": "orpine_sf",
  "files": [
    "build/eco2/src/rtl/sf_clock_gate.v",
    "build/eco2/src/rtl/sf_sync.v",
    "build/eco2/src/rtl/sf_reset_select.v",
    "build/eco2/src/rtl/sf_sram_128x64.v",
    "build/eco2/src/rtl/sf_port_in.v",
    "build/eco2/src/rtl/sf_port_filter.v",
    "build/eco2/src/rtl/sf_range.v",
    "build/eco2/src/rtl/sf_stream.v",
    "build/eco2/src/rtl/sf_wrap.v",
    "build/eco2/src/rtl/sf_snoop_cache.v",
    "build/eco2/src/rtl/sf_fwd_queue.v",
    "build/eco2/src/rtl/sf_fwd_merge.v",
    "build/eco2/src/rtl/sf_fill_in.v",
    "build/eco2/src/rtl/sf_cfg.v",
    "build/eco2/src/rtl/sf_mbist.v",
    "build/eco2/src/rtl/orpine_sf.v"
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
      "build/eco2/src/tb/models/fakeregfile_128x64.v",
      "build/eco2/src/tb/sf_ref_model.sv",
      "build/eco2/src/tb/orpine_sf_tb.sv"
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
  "model": "build/eco2/src/tb/sf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade_1100mhz/config.mk",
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
