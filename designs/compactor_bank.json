{
  "top": "compactor_bank",
  "files": [
    "rtl/common/compactor_pkg.sv",
    "rtl/common/reset_stage.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/bank/bank_input.sv",
    "rtl/bank/byte_rotator.sv",
    "rtl/bank/directory_slot.sv",
    "rtl/bank/line_directory.sv",
    "rtl/bank/line_merge.sv",
    "rtl/bank/drain_picker.sv",
    "rtl/bank/drain_path.sv",
    "rtl/bank/compactor_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "compactor_tb",
    "files": [
      "rtl/top/ray_input.sv",
      "rtl/top/descriptor_table.sv",
      "rtl/top/lite_slave.sv",
      "rtl/top/layout_lookup.sv",
      "rtl/top/byte_compactor.sv",
      "rtl/top/append_pointer.sv",
      "rtl/top/bank_broadcast.sv",
      "rtl/top/front_end.sv",
      "rtl/top/admission.sv",
      "rtl/top/drain_side.sv",
      "rtl/top/drain_merge.sv",
      "rtl/top/write_buffer.sv",
      "rtl/top/axi_write_master.sv",
      "rtl/top/response_fifo.sv",
      "rtl/top/wave_retire.sv",
      "rtl/top/compactor.sv",
      "tb/macro_monitor_pkg.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/compactor_model_pkg.sv",
      "tb/compactor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2 +wready_after_aw",
      "+test=random +seed=3 +aw_ready=40 +w_ready=50 +b_error=5 +retire_hold=3",
      "+test=lite_reset",
      "+test=core_reset",
      "+test=both_resets +seed=4",
      "+test=overlap",
      "+test=predecessor",
      "+test=one_bank",
      "+test=fair_order +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/compactor_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/compactor_bank.func.sdc"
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