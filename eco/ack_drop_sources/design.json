{
  "top": "frondelite_ct",
  "files": [
    "build/ack_drop_sources/src/rtl/ct_ack.v",
    "build/ack_drop_sources/src/rtl/ct_bank.v",
    "build/ack_drop_sources/src/rtl/ct_bank_link_port.v",
    "build/ack_drop_sources/src/rtl/ct_bank_record_port.v",
    "build/ack_drop_sources/src/rtl/ct_clock_gate.v",
    "build/ack_drop_sources/src/rtl/ct_cpl.v",
    "build/ack_drop_sources/src/rtl/ct_credit.v",
    "build/ack_drop_sources/src/rtl/ct_desc_port.v",
    "build/ack_drop_sources/src/rtl/ct_input_skid.v",
    "build/ack_drop_sources/src/rtl/ct_issue.v",
    "build/ack_drop_sources/src/rtl/ct_regfile_128x64.v",
    "build/ack_drop_sources/src/rtl/ct_regfile_32x46.v",
    "build/ack_drop_sources/src/rtl/ct_reset_sync.v",
    "build/ack_drop_sources/src/rtl/ct_ring.v",
    "build/ack_drop_sources/src/rtl/ct_ring_core.v",
    "build/ack_drop_sources/src/rtl/ct_ring_node.v",
    "build/ack_drop_sources/src/rtl/ct_ring_registers.v",
    "build/ack_drop_sources/src/rtl/ct_sram_256x32.v",
    "build/ack_drop_sources/src/rtl/ct_sram_256x64.v",
    "build/ack_drop_sources/src/rtl/ct_station.v",
    "build/ack_drop_sources/src/rtl/ct_sync.v",
    "build/ack_drop_sources/src/rtl/ct_walk.v",
    "build/ack_drop_sources/src/rtl/ct_walk_append.v",
    "build/ack_drop_sources/src/rtl/ct_walk_depth.v",
    "build/ack_drop_sources/src/rtl/ct_walk_order.v",
    "build/ack_drop_sources/src/rtl/ct_walk_release.v",
    "build/ack_drop_sources/src/rtl/ct_walk_report.v",
    "build/ack_drop_sources/src/rtl/ct_walk_walker.v",
    "build/ack_drop_sources/src/rtl/frondelite_ct.v"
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
      "build/ack_drop_sources/src/tb/ct_reference.sv",
      "build/ack_drop_sources/src/tb/frondelite_ct_tb.sv"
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
      "+test=drop_sources +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/ack_drop_sources/src/tb/ct_reference.sv",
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
