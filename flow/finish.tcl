# ----------------------------------------------------------------------
# finish.tcl    Fill, final database, netlist and extracted timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# FINAL_FROM names the stage that is finished: the routed database, or
# the routed ECO made on it.
set from route
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
    set from $::env(FINAL_FROM)
}
load_corners $from

# Fill
set fillers {}
foreach vt {L R SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${kind}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

# Supplies
global_connect

# Final views
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing
# One extraction serves both corners, since the kit has one rule set, and
# its SPEF is read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/final.spef
}
read_tree_constraints
report_clock_arrivals final
report_corners final
report_cells
