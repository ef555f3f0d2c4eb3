# ----------------------------------------------------------------------
# views.tcl    LEF and one corner's Liberty of the routed partition
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
# VIEWS_FROM = grt writes early views from the global-routed database,
# with wires estimated from its routes, into views_grt.
set corner $::env(CORNER)
set early [expr {[info exists ::env(VIEWS_FROM)] && $::env(VIEWS_FROM) eq "grt"}]
if {$early} {
    read_db $build/grt.odb
} else {
    read_db $build/final.odb
}
read_libraries $corner
set_upper_layer_rc
if {!$early} {
    read_spef $build/final.spef
}

# Clock port driver
# write_timing_model counts the clock port's driving cell into every arc,
# although the top drives the port from its own tree. The constraints are
# therefore read with their set_driving_cell applied to every input but
# the clock sources.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_tree_constraints
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
check_constraints
if {$early} {
    set_backend_routing_layers
    estimate_parasitics -global_routing
}

set views [expr {$early ? "$build/views_grt" : "$build/views"}]
file mkdir $views
write_timing_model -library_name stp_engine_$corner -cell_name stp_engine $views/stp_engine_$corner.lib
set label views_[string tolower $corner]
report_clock_arrivals $label
puts [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stp_engine.lef
}
