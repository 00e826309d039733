# The hand-off timing views are written without the port drivers, because the parent times its own
# cells into these ports and a driver here would be counted twice.
set views_without_drivers 1
source [file join [file dirname [info script]] bfc_func.sdc]

# The parent drives scan_en in both modes, so the views leave it free and carry its checks, which
# case analysis would otherwise drop from the model.
unset_case_analysis [get_ports scan_en]
