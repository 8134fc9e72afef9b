{
  "top": "mccall_ifu",
  "files": [
    "rtl/ifu_backend.v",
    "rtl/ifu_be_decoder.v",
    "rtl/ifu_be_issue_select.v",
    "rtl/ifu_be_operand_stage.v",
    "rtl/ifu_be_register_file.v",
    "rtl/ifu_be_scoreboard.v",
    "rtl/ifu_be_window.v",
    "rtl/ifu_clock_gate.v",
    "rtl/ifu_fe_align.v",
    "rtl/ifu_fe_allocation.v",
    "rtl/ifu_fe_btb.v",
    "rtl/ifu_fe_cache_bank.v",
    "rtl/ifu_fe_fetch_queue.v",
    "rtl/ifu_fe_fetch_select.v",
    "rtl/ifu_fe_redirect.v",
    "rtl/ifu_fe_refill.v",
    "rtl/ifu_frontend.v",
    "rtl/ifu_mbist.v",
    "rtl/ifu_regfile_64x64.v",
    "rtl/ifu_ring.v",
    "rtl/ifu_ring_node.v",
    "rtl/ifu_ring_regs.v",
    "rtl/ifu_sram_256x128.v",
    "rtl/ifu_sram_256x32.v",
    "rtl/ifu_sram_32x46.v",
    "rtl/ifu_sync.v",
    "rtl/ifu_tap.v",
    "rtl/mccall_ifu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mccall_ifu_tb",
    "files": [
      "tb/ifu_ref_model.sv",
      "tb/ifu_programs.sv",
      "tb/ifu_cluster_model.sv",
      "tb/mccall_ifu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect +then=no_predict",
      "+test=random +seed=1 +then=ctrl_toggle",
      "+test=random +seed=2 +then=ctrl_toggle",
      "+test=miss +then=cache_ways,cross_thread,one_set",
      "+test=reset_core +then=reset_busy",
      "+test=reset_ring +then=ctrl_ring",
      "+test=reset_tap +then=tap_power_up,single_issue",
      "+test=mbist",
      "+test=mbist_stuck +stuck_inst=u_rf_b3 +stuck_addr=63 +stuck_bit=5 +stuck_val=1 +stuck_fail_bit=13",
      "+test=mbist_stuck +stuck_inst=u_data:129:64,u_tags:31:45,u_btb:0:31,u_rf_:40:0 +stuck_val=0",
      "+test=review +then=mbist_windows,mbist_restart,mbist_reset_read +stuck_inst=bank[1].u_cache.u_data:255:127:12000:17000,bank[0].u_cache.u_tags:31:45:17000:22000,u_rf_a3:40:9:25000:28000,u_btb:255:3:40000 +stuck_val=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ifu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "McCall-IFU specification",
      "McCall-IFU interface"
    ]
  }
}
