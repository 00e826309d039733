source [file join [file dirname [info script]] bfc_func.sdc]

# Layout leaves the shift enable free, so that repair also sees the scan paths and fixes their hold.
unset_case_analysis [get_ports scan_en]

# The shift enable changes only between cycles of the 10 ns shift clock, so its setup to either clock
# domain is bounded by that period rather than by the functional crossing bound.
set_max_delay 10000 -from [get_ports scan_en]
