source [file join [file dirname [info script]] bfc_func.sdc]

# Layout leaves the shift enable free, so that repair also sees the scan paths and fixes their hold.
unset_case_analysis [get_ports scan_en]
