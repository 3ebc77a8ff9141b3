{
  "top": "tsb_top",
  "files": [
    "build/tsb_top_eco/src/rtl/tsb_pkg.sv",
    "build/tsb_top_eco/src/rtl/tsb_clock_gate.sv",
    "build/tsb_top_eco/src/rtl/tsb_sync2.sv",
    "build/tsb_top_eco/src/rtl/tsb_reset_sync.sv",
    "build/tsb_top_eco/src/rtl/tsb_sram_64x528.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank_entries.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank_select.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank_merge.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank_read.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank.sv",
    "build/tsb_top_eco/src/rtl/tsb_row_input.sv",
    "build/tsb_top_eco/src/rtl/tsb_descriptor_table.sv",
    "build/tsb_top_eco/src/rtl/tsb_flush_control.sv",
    "build/tsb_top_eco/src/rtl/tsb_row_rotator.sv",
    "build/tsb_top_eco/src/rtl/tsb_translation_sequencer.sv",
    "build/tsb_top_eco/src/rtl/tsb_row_path.sv",
    "build/tsb_top_eco/src/rtl/tsb_order_queue.sv",
    "build/tsb_top_eco/src/rtl/tsb_bank_scheduler.sv",
    "build/tsb_top_eco/src/rtl/tsb_drain_return.sv",
    "build/tsb_top_eco/src/rtl/tsb_forward_return.sv",
    "build/tsb_top_eco/src/rtl/tsb_snoop.sv",
    "build/tsb_top_eco/src/rtl/tsb_ring_registers.sv",
    "build/tsb_top_eco/src/rtl/tsb_ring_node.sv",
    "build/tsb_top_eco/src/rtl/tsb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tsb_tb",
    "files": ["build/tsb_top_eco/src/model/tsb_ref_model.sv", "build/tsb_top_eco/src/tb/tsb_tb_pkg.sv", "build/tsb_top_eco/src/tb/tsb_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=unaligned", "+test=stride", "+test=conflict", "+test=forward", "+test=translate", "+test=flush", "+test=protocol", "+test=credit", "+test=ring", "+test=reset", "+test=random"]
  },
  "spec": "doc/spec.rst",
  "model": "build/tsb_top_eco/src/model/tsb_ref_model.sv",
  "macros": ["fakeram7_64x28", "tsb_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/tsb_top/setup.tcl", "sdc": ["constraints/tsb_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
