# ----------------------------------------------------------------------
# eco.tcl    Change on the routed database, touched nets unrouted
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
# Stages
# The ECO reads a routed stage (ECO_FROM, the route by default) and
# writes its own (ECO_NAME, eco by default). A second ECO on the first
# one's extraction repairs only hold, since the first ECO's new nets had
# no parasitics while it was repaired.
set eco_from [expr {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne "" ? $::env(ECO_FROM) : "route"}]
set eco      [expr {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne "" ? $::env(ECO_NAME) : "eco"}]
load_corners $eco_from
read_tree_constraints
set_partition_hold_derate
set_flow_dont_use
set_cell_padding
set_backend_routing_layers

# Parasitics
# The SPEF of the routed database is written in a session of its own
# (extract.tcl), because extraction would drop the router's patches
# before the router sees them.
set spef $build/$eco_from.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set spef $::env(ECO_SPEF)
}
foreach corner {SS FF} {
    read_spef -corner $corner $spef
}
report_corners ${eco}_before

# ----------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------

# Cells and wires as routed
set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
    global routed
    set name [$inst getName]
    return [expr {[dict exists $routed $name]
        && [dict get $routed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
proc routable_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [list [$wire length] [$wire count]]
}
set wires {}
foreach net [routable_nets] {
    dict set wires [$net getName] [wire_signature $net]
}

# Edits
# ECO_CHANGES names a Tcl file that defines eco_data_edits and, if the
# clock tree changes too, eco_clock_edits. Without it, hold is repaired.
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
    source $::env(ECO_CHANGES)
}

# Legalize
# Cells that were routed are locked, so that only new, moved and resized
# ones move.
proc legalize_changed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Clock edits
# They are judged on the extracted parasitics and made before any net is
# estimated: the estimator takes a net that changes outside the resizer
# as a fault (EST-0104, "inconsistent parasitics state").
if {[llength [info procs eco_clock_edits]]} {
    eco_clock_edits
    legalize_changed
}

# Route trees
# The routed database keeps the guides of the global route stage, from
# which the resizer could not build the tree of every net: the top's first
# ECO stopped on RSZ-0074 (a guide that reached one of a net's three pins)
# on the worst setup path, and without buffering its last slew miss (413 ps
# at s6_index[3]) stood. So every net gets a new global route first, with
# the global route stage's capacity at the top. Wires stay as routed.
if {$level eq "stp_top"} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$top_layer 0.15
}
global_route -allow_congestion

# Parasitics of changed nets
# Nets that the edits make have no SPEF, and the resizer takes them as
# bare pins (EST-0027) until the ECO's own extraction. Estimates do not
# serve here: from the global routes they stopped design repair on the
# top (RSZ-0074: the route of a scan enable net reached 1 of its 12
# pins), and from the placement they stopped setup repair in the
# incremental global route (GRT-0703).

# Data edits
global_route -start_incremental
if {[llength [info procs eco_data_edits]]} {
    eco_data_edits
} else {
    repair_timing -hold -hold_margin $hold_margin
}
legalize_changed

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# Touched nets
# Every net on a new, resized or moved cell loses its wires. The global
# router drops them too, but only for nets whose pins moved.
set touched {}
foreach inst [$block getInsts] {
    if {[unchanged $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set own [dict size $touched]

# Neighbours
# A new or moved cell can take a neighbour's pin access: the top's first
# ECO route stopped after 19 minutes with DRT-1231 on the scan enable pin
# of an untouched flop. The nets of every cell in a changed cell's row
# within four sites of it are therefore routed again as well. A reach of
# 1 um and a row up and down took in 18,578 nets beside 2,884 and left
# 25,256 markers after the router's first pass, a whole route's worth.
set changed_boxes {}
foreach inst [$block getInsts] {
    if {![unchanged $inst]} {
        lappend changed_boxes [$inst getBBox]
    }
}
set reach_x 216
set reach_y -1
# Cells bucketed by 10 um squares keep the search short.
set grid {}
foreach inst [$block getInsts] {
    set b [$inst getBBox]
    set key [expr {[$b xMin] / 10000}],[expr {[$b yMin] / 10000}]
    dict lappend grid $key $inst
}
set neighbours 0
foreach box $changed_boxes {
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set gx [expr {$x0 / 10000 - 1}]} {$gx <= $x1 / 10000} {incr gx} {
        for {set gy [expr {$y0 / 10000 - 1}]} {$gy <= $y1 / 10000} {incr gy} {
            if {![dict exists $grid $gx,$gy]} continue
            foreach inst [dict get $grid $gx,$gy] {
                set b [$inst getBBox]
                if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
                if {[[$inst getMaster] isBlock]} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                        dict set touched [$net getName] $net
                        incr neighbours
                    }
                }
            }
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched ($own on changed cells, $neighbours on their neighbours)"

# Global route of the touched nets
# Congestion is allowed, because otherwise the router rips up and routes
# again every net through an overflowing cell, and their wires go with it.
global_route -end_incremental -allow_congestion -verbose
set unrouted 0
foreach net [routable_nets] {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"

# Hand-over to the router's session
# The signatures of the routed wires go with the database, so that the
# route's session can count the nets that it routed again. Checkpoints of
# an earlier ECO route belong to other edits and are cleared.
set channel [open $build/${eco}_wires.txt w]
dict for {name signature} $wires {
    puts $channel [list $name {*}$signature]
}
close $channel
file delete -force $build/${eco}_checkpoints
save_stage ${eco}_grt
