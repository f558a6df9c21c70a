{
  "top": "opm",
  "files": [
    "rtl/opm_pkg.sv",
    "rtl/opm_sync.sv",
    "rtl/opm_reset_sync.sv",
    "rtl/opm_clock_gate.sv",
    "rtl/opm_bank.sv",
    "rtl/opm_read_xbar.sv",
    "rtl/opm_write_xbar.sv",
    "rtl/opm_lane_port.sv",
    "rtl/opm_addr_gen.sv",
    "rtl/opm_hazard.sv",
    "rtl/opm_ctrl.sv",
    "rtl/opm_ls_port.sv",
    "rtl/opm_reg_port.sv",
    "rtl/opm_cmd_sync.sv",
    "rtl/opm.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opm_tb",
    "files": [
      "tb/opm_ref_pkg.sv",
      "tb/opm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=map",
      "+test=workload",
      "+test=size1536",
      "+test=size1200",
      "+test=registers",
      "+test=loadunload",
      "+test=wb_error",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets_random +seed=3",
      "+test=soak +seed=2",
      "+test=depth"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/opm_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/opm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_radix4_stage_cycles",
    "claimed": 133
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
