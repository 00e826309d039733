source [file join [file dirname [info script]] bfc_func.sdc]

# Layout leaves the shift enable free, so that repair also sees the scan paths and fixes their hold.
unset_case_analysis [get_ports scan_en]

# The shift enable changes only between cycles of the 10 ns shift clock, so its setup to either clock
# domain is bounded by that period rather than by the functional crossing bound.
set_max_delay 10000 -from [get_ports scan_en]

# The hand-off keeps 232 ps of setup margin at SS into every SRAM input beyond the clock target, so the
# flow times these paths against the period less that margin, and repair works on any path that gives
# less. Sign-off's constraints time them against the period.
set_max_delay 768 -to [get_pins {*u_ram/addr_in* *u_ram/wd_in* *u_ram/ce_in *u_ram/we_in}]
