{
  "top": "mgr_bank",
  "files": [
    "rtl/mgr_sync.v",
    "rtl/mgr_clock_gate.v",
    "rtl/mgr_sram_256x128.v",
    "rtl/mgr_sram_256x34.v",
    "rtl/mgr_sram_256x32.v",
    "rtl/mgr_regfile_128x64.v",
    "rtl/mgr_ring_node.v",
    "rtl/mgr_command_cross.v",
    "rtl/mgr_bank_command.v",
    "rtl/mgr_bank_queue.v",
    "rtl/mgr_bank_input.v",
    "rtl/mgr_bank_lookup_tables.v",
    "rtl/mgr_bank_match.v",
    "rtl/mgr_bank_copy_engine.v",
    "rtl/mgr_bank_rank.v",
    "rtl/mgr_bank_list_tables.v",
    "rtl/mgr_bank_header.v",
    "rtl/mgr_bank.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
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
    "top": "mgr_tb",
    "files": [
      "rtl/mgr_reset_sync.v",
      "rtl/mgr_hash.v",
      "rtl/mgr_request_lane.v",
      "rtl/mgr_request_crossbar.v",
      "rtl/mgr_descriptor_buffer.v",
      "rtl/mgr_merge.v",
      "rtl/mgr_egress_credits.v",
      "rtl/mgr_response_crossbar.v",
      "rtl/mgr_link_state.v",
      "rtl/mgr_reset_distribution.v",
      "rtl/mgr_ring_port.v",
      "rtl/mgr_top.v",
      "model/mgr_model.sv",
      "tb/mgr_tb_pkg.sv",
      "tb/mgr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=groups",
      "+test=credit_loop",
      "+test=list_write",
      "+test=fence,held_fence,overlap_fence",
      "+test=link_down",
      "+test=core_reset,reset_edge",
      "+test=ring_reset,held_write,overlap_write",
      "+test=write_stream",
      "+test=table_race"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20
  },
  "spec": "doc/spec.rst",
  "model": "model/mgr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mgr_bank/config.mk",
    "sdc": [
      "constraints/mgr_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
