{
  "top": "pce_top",
  "files": [
    "build/eco1/src/rtl/common/pce_pkg.sv",
    "build/eco1/src/rtl/common/pce_clock_gate.sv",
    "build/eco1/src/rtl/common/pce_clock_mux.sv",
    "build/eco1/src/rtl/common/pce_scan_gate.sv",
    "build/eco1/src/rtl/common/pce_sync.sv",
    "build/eco1/src/rtl/sector/pce_bank.sv",
    "build/eco1/src/rtl/sector/pce_bank_arbiter.sv",
    "build/eco1/src/rtl/sector/pce_crossbar.sv",
    "build/eco1/src/rtl/sector/pce_gating_lane.sv",
    "build/eco1/src/rtl/sector/pce_mbist.sv",
    "build/eco1/src/rtl/sector/pce_presort.sv",
    "build/eco1/src/rtl/sector/pce_query_queue.sv",
    "build/eco1/src/rtl/sector/pce_result_send.sv",
    "build/eco1/src/rtl/sector/pce_sector.sv",
    "build/eco1/src/rtl/sector/pce_sorter.sv",
    "build/eco1/src/rtl/sector/pce_spine_receive.sv",
    "build/eco1/src/rtl/sector/pce_window_walk.sv",
    "build/eco1/src/rtl/top/pce_apb_bridge.sv",
    "build/eco1/src/rtl/top/pce_dispatch.sv",
    "build/eco1/src/rtl/top/pce_id_table.sv",
    "build/eco1/src/rtl/top/pce_landing_buffer.sv",
    "build/eco1/src/rtl/top/pce_mbist_control.sv",
    "build/eco1/src/rtl/top/pce_op_control.sv",
    "build/eco1/src/rtl/top/pce_output_fifo.sv",
    "build/eco1/src/rtl/top/pce_prefix_adder.sv",
    "build/eco1/src/rtl/top/pce_projection.sv",
    "build/eco1/src/rtl/top/pce_query_input.sv",
    "build/eco1/src/rtl/top/pce_ref_load.sv",
    "build/eco1/src/rtl/top/pce_regfile.sv",
    "build/eco1/src/rtl/top/pce_result_merge.sv",
    "build/eco1/src/rtl/top/pce_spine.sv",
    "build/eco1/src/rtl/top/pce_tap.sv",
    "build/eco1/src/rtl/top/pce_top.sv",
    "build/eco1/src/rtl/top/pce_transform.sv"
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
      "build/eco1/src/model/pce_model_pkg.sv",
      "build/eco1/src/tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=directed",
      "+test=lanes",
      "+test=load_traffic",
      "+test=commit",
      "+test=mbist",
      "+test=mbist_fault +bank_faults=0.0:stuck1,1.1:stuck0,2.2:rise,3.3:fall,4.4:cf_up,5.5:cf_down,6.6:address",
      "+test=reset_clk",
      "+test=reset_pclk_tck",
      "+test=reset_min",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/pce_model_pkg.sv",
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
