{
  "top": "tre",
  "files": [
    "rtl/tre_pkg.sv",
    "rtl/tre_icg.sv",
    "rtl/tre_sync.sv",
    "rtl/tre_reset_sync.sv",
    "rtl/tre_sram.sv",
    "rtl/tre_secded_enc.sv",
    "rtl/tre_secded_syndrome.sv",
    "rtl/tre_secded_dec.sv",
    "rtl/tre_lookup_in.sv",
    "rtl/tre_map.sv",
    "rtl/tre_select.sv",
    "rtl/tre_bcast.sv",
    "rtl/tre_bank.sv",
    "rtl/tre_merge.sv",
    "rtl/tre_update_skid.sv",
    "rtl/tre_update_resolve.sv",
    "rtl/tre_update_window.sv",
    "rtl/tre_migrate.sv",
    "rtl/tre_clear.sv",
    "rtl/tre_regs.sv",
    "rtl/tre_handshake.sv",
    "rtl/tre_ring_node.sv",
    "rtl/tre_header.sv",
    "rtl/tre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "tre_tb",
    "files": [
      "tb/tre_ref_pkg.sv",
      "tb/tre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=contention",
      "+test=ecc",
      "+test=migrate_cmds",
      "+test=ring",
      "+test=handover",
      "+test=update_load",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tre_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tre_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
