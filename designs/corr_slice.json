{
  "top": "corr_slice",
  "files": [
    "rtl/flatfish_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64_2p.sv",
    "rtl/slice_*.sv",
    "rtl/corr_slice.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    }
  ],
  "reset": {
    "port": "ctl_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "flatfish_tb",
    "files": [
      "rtl/sincos_table.sv",
      "rtl/derotator.sv",
      "rtl/demod_*.sv",
      "rtl/demod.sv",
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/axi_slave.sv",
      "rtl/sticky_flags.sv",
      "rtl/config_regs.sv",
      "rtl/config_shadow.sv",
      "rtl/sosf_coefficients.sv",
      "rtl/sof_sync.sv",
      "rtl/scrambler.sv",
      "rtl/frame_timer.sv",
      "rtl/pilot_broadcast.sv",
      "rtl/symbol_path.sv",
      "rtl/estimate_report.sv",
      "rtl/history_read.sv",
      "rtl/llr_port.sv",
      "rtl/flatfish.sv",
      "tb/flatfish_tb_pkg.sv",
      "tb/flatfish_port_checks.sv",
      "tb/flatfish_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=multitap",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=credits",
      "+test=commit_buffer",
      "+test=est_stall",
      "+test=lock",
      "+test=wrap",
      "+test=ambiguity",
      "+test=history",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flatfish_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_slice/floorplan.tcl",
    "sdc": [
      "constraints/corr_slice_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
