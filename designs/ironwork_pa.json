{
  "top": "ironwork_pa",
  "files": [
    "rtl/common/iw_clock_gate.sv",
    "rtl/common/iw_ram_256x128.sv",
    "rtl/common/iw_ram_32x46.sv",
    "rtl/common/iw_ram_64x256.sv",
    "rtl/common/iw_ram_64x28.sv",
    "rtl/common/iw_regfile_128x64.sv",
    "rtl/common/iw_reset_sync.sv",
    "rtl/common/iw_skid.sv",
    "rtl/common/iw_sync.sv",
    "rtl/pipe/iw_pipe.sv",
    "rtl/pipe/iw_pipe_assemble.sv",
    "rtl/pipe/iw_pipe_fifo.sv",
    "rtl/pipe/iw_pipe_match.sv",
    "rtl/pipe/iw_pipe_queue.sv",
    "rtl/pipe/iw_pipe_records.sv",
    "rtl/pipe/iw_pipe_slots.sv",
    "rtl/top/ironwork_pa.sv",
    "rtl/top/iw_chunk_queue.sv",
    "rtl/top/iw_draw_intake.sv",
    "rtl/top/iw_expander.sv",
    "rtl/top/iw_fetch_steer.sv",
    "rtl/top/iw_fetch_walk.sv",
    "rtl/top/iw_group_pack.sv",
    "rtl/top/iw_index_fetch.sv",
    "rtl/top/iw_order_merge.sv",
    "rtl/top/iw_regs.sv",
    "rtl/top/iw_restart_scan.sv",
    "rtl/top/iw_return_bank.sv",
    "rtl/top/iw_wave_launch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ironwork_pa_tb",
    "files": [
      "tb/ironwork_pa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=strip,short_strip",
      "+test=fan,fan_instances",
      "+test=list,slot_schedule",
      "+test=latency",
      "+test=chunks,chunk_context,odd_counts,steering",
      "+test=instanced,dispatch_capacity,live_batches_reset",
      "+test=stall,slot_reuse",
      "+test=errors,draw_reset",
      "+test=registers,requests_taken",
      "+test=core_reset,setup_slots_reset,control_reset,configuration_reset",
      "+test=reg_reset,short_register_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iw_model.py",
  "macros": [
    "iw_pipe",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/ironwork_pa.mk",
    "sdc": [
      "sdc/ironwork_pa_func.sdc"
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
