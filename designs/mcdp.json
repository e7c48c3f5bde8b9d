{
  "top": "mcdp",
  "files": [
    "rtl/mcdp_pkg.sv",
    "rtl/mcdp_rs_pkg.sv",
    "rtl/mcdp.sv",
    "rtl/mcdp_clock_gate.sv",
    "rtl/mcdp_reset_sync.sv",
    "rtl/mcdp_rs_dec.sv",
    "rtl/mcdp_rs_enc.sv",
    "rtl/mcdp_sram_rb.sv",
    "rtl/mcdp_sram_wb.sv",
    "rtl/mcdp_subch.sv",
    "rtl/mcdp_subch_call_cdc.sv",
    "rtl/mcdp_subch_errors.sv",
    "rtl/mcdp_subch_landing.sv",
    "rtl/mcdp_subch_read_path.sv",
    "rtl/mcdp_subch_req_cdc.sv",
    "rtl/mcdp_subch_reset.sv",
    "rtl/mcdp_subch_return_buf.sv",
    "rtl/mcdp_subch_tracker.sv",
    "rtl/mcdp_subch_write_path.sv",
    "rtl/mcdp_sync.sv",
    "rtl/mcdp_top_ahb.sv",
    "rtl/mcdp_top_alloc.sv",
    "rtl/mcdp_top_call_arbiter.sv",
    "rtl/mcdp_top_gate_ctrl.sv",
    "rtl/mcdp_top_hash.sv",
    "rtl/mcdp_top_merge_queue.sv",
    "rtl/mcdp_top_mesh_port.sv",
    "rtl/mcdp_top_read_bus.sv",
    "rtl/mcdp_top_reorder_bank.sv",
    "rtl/mcdp_top_request_stage.sv",
    "rtl/mcdp_top_reset.sv",
    "rtl/mcdp_top_return_arbiter.sv",
    "rtl/mcdp_top_sched_port.sv",
    "rtl/mcdp_top_slot_list.sv",
    "rtl/mcdp_top_write_bank.sv",
    "rtl/mcdp_top_write_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "dclk0",
      "period_ns": 1.4285,
      "target_ns": 1.4285
    },
    {
      "port": "dclk1",
      "period_ns": 1.4285,
      "target_ns": 1.4285
    },
    {
      "port": "dclk2",
      "period_ns": 1.4285,
      "target_ns": 1.4285
    },
    {
      "port": "dclk3",
      "period_ns": 1.4285,
      "target_ns": 1.4285
    }
  ],
  "reset": {
    "port": "fclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdp_tb",
    "files": [
      "tb/mcdp_ref.sv",
      "tb/mcdp_tb_env.sv",
      "tb/mcdp_tb_clock.sv",
      "tb/mcdp_tb_mesh.sv",
      "tb/mcdp_tb_scheduler.sv",
      "tb/mcdp_tb_phy.sv",
      "tb/mcdp_tb_ahb.sv",
      "tb/mcdp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=collide",
      "+test=ecc",
      "+test=late",
      "+test=reset_f +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_d +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ahb",
      "+test=disable",
      "+test=return",
      "+test=write_only",
      "+test=arbiter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mcdp_ref.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/models/fakeregfile_64x64.v"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/models/fakeregfile_128x64.v"
      ]
    },
    {
      "name": "mcdp_subch",
      "model": [
        "rtl/mcdp_subch.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
