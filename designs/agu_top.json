{
  "top": "agu_top",
  "files": [
    "rtl/agu_sram_64x256.sv",
    "rtl/agu_clock_gate.sv",
    "rtl/agu_sync.sv",
    "rtl/agu_reset_sync.sv",
    "rtl/agu_strip_queue.sv",
    "rtl/agu_sector_iter.sv",
    "rtl/agu_addr_pipe.sv",
    "rtl/agu_line_tracker.sv",
    "rtl/agu_ring_merge.sv",
    "rtl/agu_read_issue.sv",
    "rtl/agu_return_path.sv",
    "rtl/agu_out_seq.sv",
    "rtl/agu_slice.sv",
    "rtl/agu_reg_cfg_side.sv",
    "rtl/agu_reg_core_side.sv",
    "rtl/agu_reg_port.sv",
    "rtl/agu_level_table.sv",
    "rtl/agu_router.sv",
    "rtl/agu_spine.sv",
    "rtl/agu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agu_tb",
    "inc": [],
    "data": [
      "tests/cases/cfg_reset.exp.hex",
      "tests/cases/cfg_reset.prog.hex",
      "tests/cases/commit.exp.hex",
      "tests/cases/commit.prog.hex",
      "tests/cases/core_reset.exp.hex",
      "tests/cases/core_reset.prog.hex",
      "tests/cases/random_2d.exp.hex",
      "tests/cases/random_2d.prog.hex",
      "tests/cases/random_array.exp.hex",
      "tests/cases/random_array.prog.hex",
      "tests/cases/random_stall.exp.hex",
      "tests/cases/random_stall.prog.hex",
      "tests/cases/regs.exp.hex",
      "tests/cases/regs.prog.hex",
      "tests/cases/sharing.exp.hex",
      "tests/cases/sharing.prog.hex",
      "tests/cases/straddle.exp.hex",
      "tests/cases/straddle.prog.hex",
      "tests/cases/tracker.exp.hex",
      "tests/cases/tracker.prog.hex",
      "tests/cases/two_macro.exp.hex",
      "tests/cases/two_macro.prog.hex",
      "tests/cases/workload.exp.hex",
      "tests/cases/workload.prog.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs",
      "+test=random_2d +seed=1",
      "+test=random_array +seed=2",
      "+test=random_stall +seed=10",
      "+test=straddle +seed=3",
      "+test=sharing +seed=4",
      "+test=commit +seed=5",
      "+test=core_reset +seed=6",
      "+test=cfg_reset +seed=7",
      "+test=two_macro +seed=8",
      "+test=workload +seed=9",
      "+test=tracker +seed=12"
    ],
    "files": [
      "tb/agu_tb.sv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/agu_model.py",
  "macros": [
    "fakeram7_64x256",
    "agu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/agu_top.sdc"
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
