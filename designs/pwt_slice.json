{
  "top": "pwt_slice",
  "files": [
    "rtl/pwt_ram_line.sv",
    "rtl/pwt_ram_byte_enable.sv",
    "rtl/pwt_ram_address.sv",
    "rtl/slice_*.sv",
    "rtl/pwt_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pwt_tb",
    "files": [
      "rtl/pwt_sync.sv",
      "rtl/pwt_reset_sync.sv",
      "rtl/pwt_regfile_class.sv",
      "rtl/top_*.sv",
      "rtl/pwt_top.sv",
      "tb/pwt_reference.sv",
      "tb/pwt_fabric.sv",
      "tb/pwt_host.sv",
      "tb/pwt_snooper.sv",
      "tb/pwt_ring_master.sv",
      "tb/pwt_scoreboard.sv",
      "tb/pwt_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice/func.sdc",
      "constraints/slice/margins.sdc",
      "constraints/slice/boundary.sdc",
      "constraints/slice/north.sdc",
      "constraints/slice/south.sdc"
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