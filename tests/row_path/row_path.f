rtl/tsb_pkg.sv
rtl/tsb_clock_gate.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/tsb_row_input.sv
rtl/tsb_descriptor_table.sv
rtl/tsb_translation_sequencer.sv
rtl/tsb_flush_control.sv
rtl/tsb_row_rotator.sv
rtl/tsb_row_path.sv
tests/row_path/tb_row_path.sv
