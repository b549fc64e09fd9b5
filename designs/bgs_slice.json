{
  "top": "bgs_slice",
  "files": [
    "rtl/bgs_pkg.sv",
    "rtl/common/bgs_sync.sv",
    "rtl/common/bgs_clock_gate.sv",
    "rtl/common/bgs_clock_mux.sv",
    "rtl/common/bgs_sram_256x32.sv",
    "rtl/ring/ring_node.sv",
    "rtl/slice/bank_array.sv",
    "rtl/slice/tap_crossbar.sv",
    "rtl/slice/mac_lane.sv",
    "rtl/slice/slot_accumulator.sv",
    "rtl/slice/prior_gate.sv",
    "rtl/slice/slice_config.sv",
    "rtl/bgs_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bgs_tb",
    "files": [
      "rtl/common/bgs_regfile_64x64.sv",
      "rtl/top/reset_control.sv",
      "rtl/top/top_config.sv",
      "rtl/top/offset_queue.sv",
      "rtl/top/raster_walker.sv",
      "rtl/top/tap_generator.sv",
      "rtl/top/group_scoreboard.sv",
      "rtl/top/bank_scheduler.sv",
      "rtl/top/fill_router.sv",
      "rtl/top/prior_sampler.sv",
      "rtl/top/output_assembler.sv",
      "rtl/bgs_top.sv",
      "tb/bgs_tb_pkg.sv",
      "tb/bgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=ring",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=tile_reset",
      "+test=shared_alias",
      "+test=early_release"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bgs_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bgs_slice.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
