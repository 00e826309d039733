set design bfc
set platform $::env(FLOW_HOME)/platforms/asap7
set sram_master fakeram7_256x256
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# floorplan
set utilization 0.53
set aspect_ratio 2.0
set die_margin 1.08
set sram_channel 15.0
set macro_halo 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 2.0

# placement
set place_density 0.62
set slice_limit 1.0

# scan
set core_chains 10
set ring_chain 10

# routing
set signal_layers M2-M7
set clock_layers M4-M7
