rtl/bfc_pkg.sv
rtl/bfc_sync.sv
rtl/bfc_clock_gate.sv
rtl/bfc_reset.sv
rtl/bfc_input.sv
rtl/bfc_ctrl_counter.sv
rtl/bfc_ring_node.sv
rtl/bfc_core_regs.sv
rtl/bfc_lane_config.sv
rtl/bfc_control.sv
rtl/bfc_mac.sv
rtl/bfc_requant.sv
rtl/bfc_sine_table.sv
rtl/bfc_nco.sv
rtl/bfc_halfband.sv
rtl/bfc_resampler.sv
rtl/bfc_symbol_timing.sv
rtl/bfc_word_assembly.sv
rtl/bfc_sram.sv
rtl/bfc_lane_channel.sv
rtl/bfc_lane.sv
rtl/bfc_symbol_status.sv
rtl/bfc_read_path.sv
rtl/bfc.sv
