{
  "top": "cte_slice",
  "files": [
    "build/eco/src/rtl/cte_sync.sv",
    "build/eco/src/rtl/cte_reset_sync.sv",
    "build/eco/src/rtl/cte_sram_256x128.sv",
    "build/eco/src/rtl/cte_sram_128x64.sv",
    "build/eco/src/rtl/cte_ring_node.sv",
    "build/eco/src/rtl/cte_slice_ring.sv",
    "build/eco/src/rtl/cte_hash.sv",
    "build/eco/src/rtl/cte_window_mask.sv",
    "build/eco/src/rtl/cte_fit_mask.sv",
    "build/eco/src/rtl/cte_fit_pick.sv",
    "build/eco/src/rtl/cte_fit.sv",
    "build/eco/src/rtl/cte_input_queue.sv",
    "build/eco/src/rtl/cte_cache_state.sv",
    "build/eco/src/rtl/cte_hint_buffer.sv",
    "build/eco/src/rtl/cte_inflight_table.sv",
    "build/eco/src/rtl/cte_replay_queue.sv",
    "build/eco/src/rtl/cte_displace.sv",
    "build/eco/src/rtl/cte_cmd_queue.sv",
    "build/eco/src/rtl/cte_slice_md.sv",
    "build/eco/src/rtl/cte_status.sv",
    "build/eco/src/rtl/cte_control.sv",
    "build/eco/src/rtl/cte_slice.sv"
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
  "model": "build/eco/src/tb/cte_ref_model.sv",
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
      "build/eco/src/rtl/cte_clock_gate.sv",
      "build/eco/src/rtl/cte_req_input.sv",
      "build/eco/src/rtl/cte_distributor.sv",
      "build/eco/src/rtl/cte_gate_control.sv",
      "build/eco/src/rtl/cte_reset_ctrl.sv",
      "build/eco/src/rtl/cte_md_node.sv",
      "build/eco/src/rtl/cte_md_arbiter.sv",
      "build/eco/src/rtl/cte_md_port.sv",
      "build/eco/src/rtl/cte_md_crossbar.sv",
      "build/eco/src/rtl/cte_cmd_port.sv",
      "build/eco/src/rtl/cte_top_ring.sv",
      "build/eco/src/rtl/mammoth_cte.sv",
      "build/eco/src/tb/cte_ref_model.sv",
      "build/eco/src/tb/cte_scoreboard.sv",
      "build/eco/src/tb/cte_subchannel_model.sv",
      "build/eco/src/tb/cte_metadata_memory.sv",
      "build/eco/src/tb/cte_ring_master.sv",
      "build/eco/src/tb/mammoth_cte_tb.sv"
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
      "+test=cache_policy,fit_rule,status_held",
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
