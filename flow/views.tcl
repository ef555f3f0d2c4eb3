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

# Input slew limit
# The model's setup and hold checks are scalars, taken with a BUFx2
# driving each input (9.6 ps at grp_valid at SS). Each input meets a
# BUFx2 inside, which at SS is 0.14 ps slower for every ps of slew at
# the pin: in the first routed top, grp_valid of u_engine3 saw 180.5 ps,
# and flat timing read its path 34.8 ps worse than the model did. Every
# data input therefore carries max_transition, which the top's repair and
# sign-off read. At 80 ps the model is at most about 10 ps early, within
# the top's 15 ps setup margin at global route. Clock pins keep none,
# since the tree's own slew limit holds them.
set input_slew_limit 80
set channel [open $views/stp_engine_$corner.lib]
set lines [split [read $channel] \n]
close $channel
set limited {}
set pin_group 0
set limits 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend limited $line
    if {[regexp {^\s*(pin|bus)\(} $line -> group]} {
        set pin_group [expr {$group eq "pin"}]
    }
    if {$pin_group && [regexp {^(\s*)direction : input;} $line -> indent]
            && ![string match "*clock : true;*" [lindex $lines [expr {$index + 1}]]]} {
        lappend limited "${indent}max_transition : $input_slew_limit;"
        incr limits
    }
}
set channel [open $views/stp_engine_$corner.lib w]
puts -nonewline $channel [join $limited \n]
close $channel
puts "views_limits: max_transition $input_slew_limit ps on $limits input pins"

set label views_[string tolower $corner]
report_clock_arrivals $label
puts [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Supply pins
# The top's grid joins the M5 supply straps only where its M8 straps cross
# them, at the partition's IR feed points. The LEF therefore gives each
# strap as 3 um pieces centred on those points, so that the top's IR run
# draws the partition's current where it enters. The drop along M5
# between crossings is in the partition's own IR run, fed at the same
# points. The rest of each strap stays under the M5 obstruction.
proc feed_points {file net} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "sources\.$net = \\\[(.*?)\n\\\]" $text -> body]} {
        error "no sources.$net in $file"
    }
    set points {}
    foreach {-> layer x y} [regexp -all -inline {\["(M[0-9]+)", ([0-9.]+), ([0-9.]+)\]} $body] {
        lappend points [list $layer $x $y]
    }
    if {[llength $points] == 0} {
        error "sources.$net in $file holds no point"
    }
    return $points
}

proc cut_supply_pins {net points half_length} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "no $net pin on [$block getName]"
    }
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    set reach [expr {round($half_length * $units)}]
    set pieces 0
    set used {}
    foreach point $points {
        lassign $point layer_name x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set found 0
        foreach strap $straps {
            lassign $strap layer x_low y_low x_high y_high
            if {[$layer getName] ne $layer_name} continue
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x_low [expr {max($y_low, $y - $reach)}] \
                $x_high [expr {min($y_high, $y + $reach)}]
            $bpin setPlacementStatus FIRM
            dict set used $strap 1
            incr pieces
            set found 1
            break
        }
        if {!$found} {
            error "$net feed point $point lies on no supply strap"
        }
    }
    puts [format "views_supply: %s %d pieces on %d of %d straps" $net $pieces [dict size $used] [llength $straps]]
}

if {$corner eq "SS"} {
    set sources [file join $root signoff stp_engine_power.toml]
    foreach net {VDD VSS} {
        cut_supply_pins $net [feed_points $sources $net] 1.5
    }
    write_abstract_lef -bloat_occupied_layers $views/stp_engine.lef
}
