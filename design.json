{
  "top": "orpine_sf",
  "files": [
    "rtl/sf_clock_gate.v",
    "rtl/sf_sync.v",
    "rtl/sf_reset_select.v",
    "rtl/sf_sram_128x64.v",
    "rtl/sf_port_in.v",
    "rtl/sf_port_filter.v",
    "rtl/sf_range.v",
    "rtl/sf_stream.v",
    "rtl/sf_wrap.v",
    "rtl/sf_snoop_cache.v",
    "rtl/sf_fwd_queue.v",
    "rtl/sf_fwd_merge.v",
    "rtl/sf_fill_in.v",
    "rtl/sf_cfg.v",
    "rtl/sf_mbist.v",
    "rtl/orpine_sf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb/models/fakeregfile_128x64.v",
      "tb/sf_ref_model.sv",
      "tb/orpine_sf_tb.sv"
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
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/orpine_sf.sdc"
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
