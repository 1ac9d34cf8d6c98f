{
  "top": "ept_lane",
  "files": [
    "rtl/common/ept_clock_gate.sv",
    "rtl/common/ept_register_gate.sv",
    "rtl/common/ept_reset_sync.sv",
    "rtl/common/ept_sram.sv",
    "rtl/common/ept_sram_gated.sv",
    "rtl/common/ept_sync.sv",
    "rtl/lane/ept_lane.sv",
    "rtl/lane/ept_lane_column.sv",
    "rtl/lane/ept_lane_formatter.sv",
    "rtl/lane/ept_lane_pool.sv",
    "rtl/lane/ept_lane_projection.sv",
    "rtl/lane/ept_lane_queue.sv",
    "rtl/lane/ept_lane_reader.sv",
    "rtl/lane/ept_lane_scanner.sv",
    "rtl/lane/ept_lane_tracker.sv",
    "rtl/lane/ept_lane_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ept_tile_tb",
    "files": [
      "rtl/tile/ept_bank_group.sv",
      "rtl/tile/ept_bank_pair.sv",
      "rtl/tile/ept_free_list.sv",
      "rtl/tile/ept_front_config.sv",
      "rtl/tile/ept_front_decode.sv",
      "rtl/tile/ept_front_dispatch.sv",
      "rtl/tile/ept_front_end.sv",
      "rtl/tile/ept_front_parse.sv",
      "rtl/tile/ept_front_tier_map.sv",
      "rtl/tile/ept_mem_if.sv",
      "rtl/tile/ept_reg_block.sv",
      "rtl/tile/ept_reg_bridge.sv",
      "rtl/tile/ept_reg_port.sv",
      "rtl/tile/ept_request_station.sv",
      "rtl/tile/ept_return_station.sv",
      "rtl/tile/ept_rob.sv",
      "rtl/tile/ept_rob_output_queue.sv",
      "rtl/tile/ept_rob_result_buffer.sv",
      "rtl/tile/ept_rob_scheduler.sv",
      "rtl/tile/ept_rob_station.sv",
      "rtl/tile/ept_row_store.sv",
      "rtl/tile/ept_stager.sv",
      "rtl/tile/ept_store.sv",
      "rtl/tile/ept_tile.sv",
      "tb/ept_hbm_model.sv",
      "tb/ept_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +ready=random +req=random",
      "+test=retry +mem=reorder +latency=10",
      "+test=fill +ready=late",
      "+test=config +ready=hold",
      "+test=memory +mem=late",
      "+test=memory +mem=early",
      "+test=malformed",
      "+test=reset_main +mem=late",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=crossing +clk_ns=2.5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ept_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ept_lane.func.sdc"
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
