{
  "top": "cte_slice",
  "files": [
    "rtl/cte_sync.sv",
    "rtl/cte_reset_sync.sv",
    "rtl/cte_sram_256x128.sv",
    "rtl/cte_sram_128x64.sv",
    "rtl/cte_ring_node.sv",
    "rtl/cte_slice_ring.sv",
    "rtl/cte_hash.sv",
    "rtl/cte_window_mask.sv",
    "rtl/cte_fit_mask.sv",
    "rtl/cte_fit_pick.sv",
    "rtl/cte_fit.sv",
    "rtl/cte_input_queue.sv",
    "rtl/cte_cache_state.sv",
    "rtl/cte_hint_buffer.sv",
    "rtl/cte_inflight_table.sv",
    "rtl/cte_replay_queue.sv",
    "rtl/cte_displace.sv",
    "rtl/cte_cmd_queue.sv",
    "rtl/cte_slice_md.sv",
    "rtl/cte_status.sv",
    "rtl/cte_control.sv",
    "rtl/cte_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "spec": "doc/spec.rst",
  "model": "tb/cte_ref_model.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "core_rst_n",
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
    "top": "mammoth_cte_tb",
    "files": [
      "rtl/cte_clock_gate.sv",
      "rtl/cte_req_input.sv",
      "rtl/cte_distributor.sv",
      "rtl/cte_gate_control.sv",
      "rtl/cte_reset_ctrl.sv",
      "rtl/cte_md_node.sv",
      "rtl/cte_md_arbiter.sv",
      "rtl/cte_md_port.sv",
      "rtl/cte_md_crossbar.sv",
      "rtl/cte_cmd_port.sv",
      "rtl/cte_top_ring.sv",
      "rtl/mammoth_cte.sv",
      "tb/cte_ref_model.sv",
      "tb/cte_scoreboard.sv",
      "tb/cte_subchannel_model.sv",
      "tb/cte_metadata_memory.sv",
      "tb/cte_ring_master.sv",
      "tb/mammoth_cte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency,replay_latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazards",
      "+test=gaps,flush_held",
      "+test=reset_minimum,core_reset,ring_reset +verilator+rand+reset+2",
      "+test=displace_small",
      "+test=cache_policy,status_held",
      "+test=status_counters,busy_gating",
      "+test=fill_rate"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/cte_slice/config.mk",
    "sdc": [
      "constraints/cte_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  }
}
