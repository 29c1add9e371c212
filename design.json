{
  "top": "frondelite_ct",
  "files": [
    "rtl/ct_ack.v",
    "rtl/ct_bank.v",
    "rtl/ct_bank_link_port.v",
    "rtl/ct_bank_record_port.v",
    "rtl/ct_clock_gate.v",
    "rtl/ct_cpl.v",
    "rtl/ct_credit.v",
    "rtl/ct_desc_port.v",
    "rtl/ct_input_skid.v",
    "rtl/ct_issue.v",
    "rtl/ct_regfile_128x64.v",
    "rtl/ct_regfile_32x46.v",
    "rtl/ct_reset_sync.v",
    "rtl/ct_revision_bit.v",
    "rtl/ct_ring.v",
    "rtl/ct_ring_core.v",
    "rtl/ct_ring_node.v",
    "rtl/ct_ring_registers.v",
    "rtl/ct_sram_256x32.v",
    "rtl/ct_sram_256x64.v",
    "rtl/ct_station.v",
    "rtl/ct_sync.v",
    "rtl/ct_walk.v",
    "rtl/ct_walk_append.v",
    "rtl/ct_walk_depth.v",
    "rtl/ct_walk_order.v",
    "rtl/ct_walk_release.v",
    "rtl/ct_walk_report.v",
    "rtl/ct_walk_walker.v",
    "rtl/frondelite_ct.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frondelite_ct_tb",
    "files": [
      "tb/ct_reference.sv",
      "tb/frondelite_ct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_class +seed=1",
      "+test=one_queue +seed=1",
      "+test=fences +seed=1",
      "+test=modes +seed=1",
      "+test=errors +seed=1",
      "+test=resets +seed=1",
      "+test=ring +seed=1",
      "+test=hazards +seed=1",
      "+test=drop_sources +seed=1",
      "+test=id +seed=1",
      "+test=repairs +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ct_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/frondelite_ct.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
