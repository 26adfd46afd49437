{
  "top": "pce_top",
  "files": [
    "rtl/common/pce_pkg.sv",
    "rtl/common/pce_clock_gate.sv",
    "rtl/common/pce_clock_mux.sv",
    "rtl/common/pce_scan_gate.sv",
    "rtl/common/pce_reset_sync.sv",
    "rtl/common/pce_sync.sv",
    "rtl/sector/pce_bank.sv",
    "rtl/sector/pce_bank_arbiter.sv",
    "rtl/sector/pce_crossbar.sv",
    "rtl/sector/pce_gating_lane.sv",
    "rtl/sector/pce_mbist.sv",
    "rtl/sector/pce_presort.sv",
    "rtl/sector/pce_query_queue.sv",
    "rtl/sector/pce_result_send.sv",
    "rtl/sector/pce_sector.sv",
    "rtl/sector/pce_sorter.sv",
    "rtl/sector/pce_spine_receive.sv",
    "rtl/sector/pce_window_walk.sv",
    "rtl/top/pce_angle_scale.sv",
    "rtl/top/pce_apb_bridge.sv",
    "rtl/top/pce_dispatch.sv",
    "rtl/top/pce_id_table.sv",
    "rtl/top/pce_landing_buffer.sv",
    "rtl/top/pce_mbist_control.sv",
    "rtl/top/pce_op_control.sv",
    "rtl/top/pce_output_fifo.sv",
    "rtl/top/pce_prefix_adder.sv",
    "rtl/top/pce_projection.sv",
    "rtl/top/pce_query_input.sv",
    "rtl/top/pce_ref_load.sv",
    "rtl/top/pce_regfile.sv",
    "rtl/top/pce_result_merge.sv",
    "rtl/top/pce_spine.sv",
    "rtl/top/pce_tap.sv",
    "rtl/top/pce_top.sv",
    "rtl/top/pce_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "model/pce_model_pkg.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=directed",
      "+test=lanes,normal_angle,normal_boundary,sort_bits",
      "+test=load_traffic",
      "+test=commit",
      "+test=mbist",
      "+test=mbist_fault +bank_faults=0.0:stuck1,1.1:stuck0,2.2:rise,3.3:fall,4.4:cf_up,5.5:cf_down,6.6:address",
      "+test=reset_clk,apb_reset",
      "+test=reset_pclk_tck",
      "+test=reset_min",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "pce_sector"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pce_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_queries_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
