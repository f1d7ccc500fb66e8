{
  "top": "sfu",
  "files": [
    "rtl/sfu_pkg.sv",
    "rtl/capture_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/command_crossing.sv",
    "rtl/droop_capture.sv",
    "rtl/issue_fanout.sv",
    "rtl/lane.sv",
    "rtl/lane_group.sv",
    "rtl/lane_normalize.sv",
    "rtl/lane_operands.sv",
    "rtl/lane_reduce.sv",
    "rtl/lane_round.sv",
    "rtl/lane_sum.sv",
    "rtl/lane_table.sv",
    "rtl/lane_tree.sv",
    "rtl/lane_unpack.sv",
    "rtl/operand_queue.sv",
    "rtl/port_in.sv",
    "rtl/port_out.sv",
    "rtl/queue_bank.sv",
    "rtl/queue_transport.sv",
    "rtl/reset_pipeline.sv",
    "rtl/result_return.sv",
    "rtl/return_stage.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/sensor_control.sv",
    "rtl/sequencer.sv",
    "rtl/sfu.sv",
    "rtl/sram_main.sv",
    "rtl/sram_offset.sv",
    "rtl/sram_queue.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
    "top": "sfu_tb",
    "files": [
      "sim/sensor_stimulus_pkg.sv",
      "tb/sfu_bench_pkg.sv",
      "tb/sfu_reference_pkg.sv",
      "tb/operation_agent.sv",
      "tb/ring_agent.sv",
      "tb/sfu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "model/tables"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=droop +seed=2",
      "+test=resets +seed=3",
      "+test=reset_write +seed=4",
      "+test=ring_reset +seed=5",
      "+test=ring +seed=6",
      "+test=special +seed=7",
      "+test=queue +seed=8",
      "+test=tables +seed=9",
      "+test=resets +seed=10",
      "+test=crossings +seed=11 +verilator+rand+reset+2",
      "+test=reset_faults +seed=12"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "thermal_droop_sensor",
    "lane_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfu/config.mk",
    "sdc": [
      "constraints/sfu_func.sdc"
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