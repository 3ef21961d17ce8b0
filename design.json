{
  "top": "pwt_top",
  "files": [
    "rtl/pwt_ram_line.sv",
    "rtl/pwt_ram_byte_enable.sv",
    "rtl/pwt_ram_address.sv",
    "rtl/slice_*.sv",
    "rtl/pwt_slice.sv",
    "rtl/pwt_sync.sv",
    "rtl/pwt_reset_sync.sv",
    "rtl/pwt_regfile_class.sv",
    "rtl/top_*.sv",
    "rtl/pwt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "pwt_tb",
    "files": [
      "tb/pwt_reference.sv",
      "tb/pwt_fabric.sv",
      "tb/pwt_host.sv",
      "tb/pwt_snooper.sv",
      "tb/pwt_ring_master.sv",
      "tb/pwt_scoreboard.sv",
      "tb/pwt_tb.sv"
    ],
    "inc": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=streams",
      "+test=same_line",
      "+test=snoop_race",
      "+test=snoop_table",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=errors",
      "+test=backoff",
      "+test=credits",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/pwt_reference.sv",
  "macros": [
    "pwt_slice",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc",
      "constraints/top/margins.sdc",
      "constraints/top/boundary.sdc",
      "constraints/top/west.sdc",
      "constraints/top/east.sdc",
      "constraints/top/north.sdc",
      "constraints/top/crossings.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}