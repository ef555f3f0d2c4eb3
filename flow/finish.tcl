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

# Names
# A net that bears an instance's name makes a netlist that Yosys rejects
# ("Cannot add cell ... a signal with the same name") and a SPEF whose
# nodes read as that instance's pins. The tree's root delay once named
# its nets so (fixed in backend.tcl); any such net is renamed here.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        if {[$block findNet $new] ne "NULL"} {
            error "cannot rename net $name: $new exists"
        }
        $net rename $new
        incr renamed
    }
}
puts "final_names: $renamed nets renamed that bore an instance's name"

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
