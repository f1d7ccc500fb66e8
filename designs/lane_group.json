{
  "top": "lane_group",
  "files": [
    "rtl/sfu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_main.sv",
    "rtl/sram_offset.sv",
    "rtl/lane.sv",
    "rtl/lane_group.sv",
    "rtl/lane_normalize.sv",
    "rtl/lane_operands.sv",
    "rtl/lane_reduce.sv",
    "rtl/lane_round.sv",
    "rtl/lane_sum.sv",
    "rtl/lane_table.sv",
    "rtl/lane_tree.sv",
    "rtl/lane_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sfu_tb",
    "files": [
      "rtl/capture_cell.sv",
      "rtl/command_crossing.sv",
      "rtl/droop_capture.sv",
      "rtl/issue_fanout.sv",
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
      "rtl/sram_queue.sv",
      "rtl/status_crossing.sv",
      "rtl/sync_cell.sv",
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
    "instance": "dut.u_group0",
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
      "+test=resets +seed=10"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_group/config.mk",
    "sdc": [
      "constraints/lane_group_func.sdc"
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