# The hand-off timing views are written without the port drivers, because the parent times its own
# cells into these ports and a driver here would be counted twice.
set views_without_drivers 1
source [file join [file dirname [info script]] bfc_func.sdc]
