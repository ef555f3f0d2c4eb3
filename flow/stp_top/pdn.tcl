# ----------------------------------------------------------------------
# pdn.tcl    Power grid stage of the top level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage taps
source [file join [file dirname [info script]] grid.tcl]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
