# ----------------------------------------------------------------------
# eco.tcl    Timing and port repair on the routed database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
load_corners route
read_tree_constraints
set_flow_dont_use
set_backend_routing_layers

# Extracted parasitics
define_process_corner -ext_model_index 0 X
proc extract_corners {file} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $file
    foreach corner {SS FF} {
        read_spef -corner $corner $file
    }
}
extract_corners $build/eco_before.spef
report_clock_arrivals eco_before
report_corners eco_before

# Cells as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Port buffers
# A level placed before the flow buffered its ports gets them here. Each
# switching port must drive or be driven by exactly one buffer, and a port
# on a tie cell does not switch.
proc unbuffered_ports {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $cells] == 1 && [string match TIE* [lindex $cells 0]]} continue
        if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
            incr count
        }
    }
    return $count
}
set unbuffered [unbuffered_ports]
puts "eco: $unbuffered ports without a buffer of their own"

# Repair
# Cells that were routed are locked while the new and resized ones are
# legalized, so that only those move.
global_route -start_incremental
if {$unbuffered > 0} {
    buffer_ports
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] \
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Every net on a cell that is new, resized or moved loses its wires, and
# the router draws them afresh from the incremental global route.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 100

# Detailed route
set violations $build/reports/eco_drc.rpt
detailed_route \
    -output_drc $violations \
    -drc_report_iter_step 10 \
    -droute_end_iter 64 \
    -verbose 1
set count 0
if {[file exists $violations]} {
    set channel [open $violations]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
}
puts "eco: $count router violations"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

extract_corners $build/eco_after.spef
report_clock_arrivals eco
report_corners eco
report_cells
save_stage eco
