source /opt/signoff/sdc.tcl

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM comes with a typical view only, so its arcs carry a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Every scan flop takes its scan input and every clock gate is held open by its SE pin.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {ant_* slot_*}]
set_load 10 [get_ports {clk rst_n fft_* ring_* scan_*}]

# core domain ports
set core [at_mean_arrival clk]
# The chain count follows the lane count, and the last chain is the ring domain's.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat ant_* slot_* fft_rd_en fft_rd_lane* fft_rd_addr* rst_n scan_en $core_scan_in]]
set core_out [get_ports [concat fft_rd_valid fft_rd_data* fft_sym_ready* $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# ring domain ports
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports [list ring_rst_n ring_in_* "scan_in\[$ring_chain\]"]]
set ring_out [get_ports [list ring_out_* "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ring node and register block
# No chain crosses between the domains, and the functional crossings keep the same synchronizers as in
# func, so they stay bounded to one shift period rather than cut.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
