{
  "top": "prach_top",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach_async_fifo.sv",
    "rtl/prach_clock_gate.sv",
    "rtl/prach_config.sv",
    "rtl/prach_det_preamble_store.sv",
    "rtl/prach_detector.sv",
    "rtl/prach_fft_butterfly.sv",
    "rtl/prach_fft_control.sv",
    "rtl/prach_fft_scale.sv",
    "rtl/prach_fft_twiddle.sv",
    "rtl/prach_fft_twiddle_mult.sv",
    "rtl/prach_leak_limit.sv",
    "rtl/prach_port_reset_sync.sv",
    "rtl/prach_report_queue.sv",
    "rtl/prach_reset_sync.sv",
    "rtl/prach_ring_rx.sv",
    "rtl/prach_ring_tx.sv",
    "rtl/prach_root_gen.sv",
    "rtl/prach_root_params.sv",
    "rtl/prach_root_rom.sv",
    "rtl/prach_scheduler.sv",
    "rtl/prach_search.sv",
    "rtl/prach_sram_256x128.sv",
    "rtl/prach_sram_256x32.sv",
    "rtl/prach_sram_256x34.sv",
    "rtl/prach_sync_2ff.sv",
    "rtl/prach_tile.sv",
    "rtl/prach_tile_conj_mult.sv",
    "rtl/prach_tile_load.sv",
    "rtl/prach_tile_power.sv",
    "rtl/prach_tile_readout.sv",
    "rtl/prach_tile_ring_node.sv",
    "rtl/prach_tile_spec_writer.sv",
    "rtl/prach_top.sv",
    "rtl/prach_top_ring_node.sv",
    "rtl/prach_top_ring_return.sv",
    "rtl/prach_top_ring_send.sv",
    "rtl/prach_twiddle_rom.sv",
    "rtl/prach_window_gen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "prach_tb",
    "files": [
      "tb/prach_tb_pkg.sv",
      "tb/prach_port_checks.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=detect +cases=type_a",
      "+test=detect +cases=type_b +gaps=15 +long=3 +stray",
      "+test=detect +cases=beams +same_buffer",
      "+test=detect +cases=noise_only,full_scale,near_threshold",
      "+test=ring +cases=ring_write",
      "+test=reports +cases=workload",
      "+test=occasions +cases=overrun,no_job,workload",
      "+test=resets +cases=type_a",
      "+test=adjacent +cases=adjacent,window_edges,window_edges_b,leak_type_a,leak_type_b,mask_keeps,two_sources,mask_distance_two,mask_allowance,low_peaks,mask_distance_three,mask_own_image +sent0=1:0,7:0,13:0 +sent1=0:0,1:14,5:0,10:14,17:14 +sent2=0:0,2:14,4:0,5:14 +sent3=3:0,4:0 +sent4=2:0,5:0,6:0 +sent5=1:0,2:14 +sent6=3:0,7:0 +sent7=1:0 +sent8=0:0 +sent9=3:0,7:0 +sent10=3:0,10:0,11:12 +sent11=3:0",
      "+test=workload +cases=workload",
      "+test=detect +cases=sets_a,sets_b,tile_rounding,image_windows,tile_steps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "prach_tile",
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": 2400
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
