{
  "top": "pfa",
  "files": [
    "rtl/pfa_pkg.sv",
    "rtl/pfa_clock_gate.sv",
    "rtl/pfa_sync.sv",
    "rtl/pfa_sram_256x128.sv",
    "rtl/pfa_sram_128x64_2p.sv",
    "rtl/pfa_req_in.sv",
    "rtl/pfa_rsp_in.sv",
    "rtl/pfa_dir_bank.sv",
    "rtl/pfa_lookup.sv",
    "rtl/pfa_ttable.sv",
    "rtl/pfa_dbuf.sv",
    "rtl/pfa_snp_out.sv",
    "rtl/pfa_fwd_out.sv",
    "rtl/pfa_home_out.sv",
    "rtl/pfa_ring_node.sv",
    "rtl/pfa_regs.sv",
    "rtl/pfa_ring.sv",
    "rtl/pfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfa_tb",
    "files": [
      "model/pfa_ref_pkg.sv",
      "tb/pfa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=races",
      "+test=sets",
      "+test=hammer",
      "+test=starve",
      "+test=random",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=registers",
      "+test=installs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfa_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pfa_func.sdc"
    ]
  },
  "goal": {
    "figure": "forward_bound_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
