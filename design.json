{
  "top": "hcs_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clk_rst.sv",
    "rtl/sram_512x32.sv",
    "rtl/frame_bank.sv",
    "rtl/sort_buffer.sv",
    "rtl/sync_fifo.sv",
    "rtl/link_rx.sv",
    "rtl/link_fifo.sv",
    "rtl/frame_timer.sv",
    "rtl/hit_router.sv",
    "rtl/mbist.sv",
    "rtl/sort_network.sv",
    "rtl/run_former.sv",
    "rtl/merge_engine.sv",
    "rtl/row_neighbour.sv",
    "rtl/region_unit.sv",
    "rtl/cluster_front.sv",
    "rtl/cluster_merge.sv",
    "rtl/cluster_collect.sv",
    "rtl/cluster_tree.sv",
    "rtl/out_framer.sv",
    "rtl/spi_slave.sv",
    "rtl/csr.sv",
    "rtl/hcs_core.sv",
    "rtl/hcs_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "clk_link",
      "period_ns": 24.95,
      "target_ns": 24.95
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hcs_tb",
    "files": [
      "tb/hcs_model.sv",
      "tb/hcs_scoreboard.sv",
      "tb/hcs_pins.sv",
      "tb/hcs_bench.sv",
      "tb/hcs_tests.sv",
      "tb/hcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=clusters +seed=2",
      "+test=late,queued +seed=3",
      "+test=limit,testmode +seed=4",
      "+test=registers,clears +seed=5",
      "+test=bist,bistreset +seed=6",
      "+test=resets,pointers +seed=7",
      "+test=beats +seed=8",
      "+test=links,linkreset +seed=9",
      "+test=overload +seed=10",
      "+test=bxload,handshakes +seed=11",
      "+test=stalls,saturation +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hcs_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mhits_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
