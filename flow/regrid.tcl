# ----------------------------------------------------------------------
# regrid.tcl    Power grid drawn again on a later stage
# ----------------------------------------------------------------------

# The level's grid.tcl is drawn on the stage database named by STAGE,
# after the old grid is ripped up, so that a grid change reaches a placed
# or routed database without placing it again. Cells and global routes
# are kept.
source [file join [file dirname [info script]] common.tcl]
set stage $::env(STAGE)
load_stage $stage

source [file join [file dirname [info script]] $level grid.tcl]
pdngen -ripup
pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage $stage
