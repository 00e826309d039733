source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]

# ring clock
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

# Scan shift is timed in its own mode, so functional timing holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {ant_* slot_*}]
set_load 10 [get_ports {clk rst_n fft_* ring_* scan_*}]

# west edge
set core [at_mean_arrival clk]
set west [get_ports {ant_* slot_*}]
set_input_delay {*}$core -max 400 $west
set_input_delay {*}$core -min 0 $west

# east edge
set east_in [get_ports {fft_rd_en fft_rd_lane* fft_rd_addr*}]
set east_out [get_ports {fft_rd_valid fft_rd_data* fft_sym_ready*}]
set_input_delay {*}$core -max 450 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 450 $east_out
set_output_delay {*}$core -min 0 $east_out

# ring, north edge
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_rst_n ring_in_*}]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# reset and scan, south edge
# The chain count follows the lane count, and the last chain is the ring domain's.
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set south_in [get_ports [concat rst_n scan_en $core_scan_in]]
set south_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 500 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 500 $south_out
set_output_delay {*}$core -min 0 $south_out

# The ring chain starts and ends in the ring domain, and scan_en reaches both domains.
set_input_delay {*}$ring -max 500 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring -max 500 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring -min 0 [get_ports "scan_out\[$ring_chain\]"]
set_input_delay {*}$ring -max 500 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay

# ring node and register block
# The request side holds address, write flag and data stable while req is high, and req reaches the core
# through a two-flop synchronizer, so these paths are bounded to one core period rather than cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and the error flag are held while ack is high, and ack reaches the ring node through a
# two-flop synchronizer. The core reset status crosses through a synchronizer too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
