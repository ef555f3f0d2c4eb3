# ----------------------------------------------------------------------
# eco_route.tcl    Detailed route of the ECO's touched nets
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

# The router runs in a session of its own, on the database that eco.tcl
# wrote after its edits and their global route. In the ECO's own session
# the router stopped twice on a pin without access (DRT-1231) of a flop
# that had not changed, among neighbours that had not changed either
# (runs/13). The router keeps its pin access alive in a session and
# updates it on every later move of a cell, so here it is built once, on
# the final placement.
#
# The router writes its database after every pass, as in the route
# stage. A pin without access stops it; the pin is written to stops.txt
# and the stage ends with an error, after which the Makefile starts it
# again. A new try starts from the newest database of the newest run that
# wrote one, moves the cell of every pin listed since that run by up to
# two sites or mirrors it, and routes its nets again, so that a stop costs the pass in
# which it came and not the passes before it. ECO_RESUME=last continues
# in the same way after a stop of any other kind, such as a session end.
set eco [expr {[info exists ::env(ECO_NAME)] && $::env(ECO_NAME) ne "" ? $::env(ECO_NAME) : "eco"}]
set checkpoints $build/${eco}_checkpoints
set stops $checkpoints/stops.txt

proc checkpoint_runs {} {
    global checkpoints
    set runs {}
    foreach folder [glob -nocomplain -type d $checkpoints/*] {
        if {[string is integer -strict [file tail $folder]]} {
            lappend runs [file tail $folder]
        }
    }
    return [lsort -integer $runs]
}

proc checkpoint_passes {run} {
    global checkpoints
    set passes {}
    foreach file [glob -nocomplain $checkpoints/$run/drt_iter*.odb] {
        regexp {drt_iter([0-9]+)\.odb$} $file -> pass
        lappend passes $pass
    }
    return [lsort -integer $passes]
}

# Each line of stops.txt holds the run that stopped and the pin.
proc listed_stops {} {
    global stops
    if {![file exists $stops]} {
        return {}
    }
    set channel [open $stops]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

set resume [expr {[file exists $stops] || [info exists ::env(ECO_RESUME)]}]
set from_run 0
set start ${eco}_grt
if {$resume} {
    foreach run [lreverse [checkpoint_runs]] {
        set passes [checkpoint_passes $run]
        if {[llength $passes] > 0} {
            set from_run $run
            set start ${eco}_checkpoints/$run/drt_iter[lindex $passes end]
            break
        }
    }
    set run [expr {[llength [checkpoint_runs]] ? [lindex [checkpoint_runs] end] + 1 : 1}]
} else {
    file delete -force $checkpoints
    set run 1
}
file mkdir $checkpoints/$run
puts "eco_route: run $run from $start.odb"

load_corners $start
read_tree_constraints
set_flow_dont_use
set_backend_routing_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Cells of pins without access
# ----------------------------------------------------------------------

# The room to the nearest cell in the same rows, left and right
proc free_space_in_row {inst} {
    set box [$inst getBBox]
    set left -1
    set right 1000000000
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set b [$other getBBox]
        if {[$b yMax] <= [$box yMin] || [$b yMin] >= [$box yMax]} continue
        if {[$b xMax] <= [$box xMin]} {
            set left [expr {max($left, [$b xMax])}]
        } elseif {[$b xMin] >= [$box xMax]} {
            set right [expr {min($right, [$b xMin])}]
        } else {
            return {0 0}
        }
    }
    return [list [expr {[$box xMin] - $left}] [expr {$right - [$box xMax]}]]
}

# A cell without a free site beside it is mirrored in place instead, which
# moves its pins as well.
proc nudge_cell {inst} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set step [$site getWidth]
    lassign [free_space_in_row $inst] room_left room_right
    lassign [$inst getLocation] x y
    if {$room_right >= $step} {
        set dx [expr {min($room_right / $step, 2) * $step}]
    } elseif {$room_left >= $step} {
        set dx [expr {-min($room_left / $step, 2) * $step}]
    } else {
        set mirrored [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setOrient $mirrored
        $inst setLocation $x $y
        return "mirrored to $mirrored"
    }
    $inst setLocation [expr {$x + $dx}] $y
    return "moved by $dx DBU"
}

# A checkpoint of run R holds the moves made at the start of run R, for
# the stops of earlier runs, so the stops of run R and later are applied.
set moved 0
foreach line [listed_stops] {
    lassign $line stop_run pin
    if {$stop_run < $from_run} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_route: pin $pin of stops.txt is not found"
    }
    set inst [$iterm getInst]
    set change [nudge_cell $inst]
    set nets {}
    foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets [$net getName]
    }
    incr moved
    puts "eco_route: [$inst getName] $change for $pin (stop of run $stop_run), nets [join $nets {, }] routed again"
}
if {$moved} {
    check_placement
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Nets that keep their wires are held in place for the router's first
# three passes, which route only the nets without wires. Later passes
# repair violations and may move any net near one. With no net to route
# on the ECO's own database, the routed wires stand and the router, which
# would check the whole design again, is not run.
proc routable_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}
set bare 0
foreach net [routable_nets] {
    if {[$net getWire] eq "NULL"} {
        incr bare
    }
}
puts "eco_route: $bare nets without wires"
set violations $build/reports/${eco}_drc.rpt
file mkdir [file dirname $violations]
file delete $violations
# A continued run is stepped through the router's own schedule of
# passes: one pass that routes the nets without wires, then the repair
# passes from the fourth row of the schedule on. Left to itself the router
# would spend its first three passes on routing only the nets without
# wires again, and the third of them, whose workers are shifted by five
# GCells, is where both stops on the partition came (runs/14). Stepped
# passes write no database of their own, so the run saves one at its end.
# Each row gives the worker size and offset in GCells, the maze
# iterations, the costs of DRC, markers and fixed shapes (in the router's
# units, 8 for a route shape and 32 for a marker), the marker decay, the
# rip-up mode (0 DRC, 1 all, 2 near DRC, 3 incremental) and whether the
# guides are followed.
set shape  8
set marker 32
set repair_passes [list \
    {7  0  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -1  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -2  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -3  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -4  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -5  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7 -6  8 $shape $marker [expr {2*$shape}] 0.950 0 0} \
    {7  0  8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.950 0 0} \
    {7 -1  8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.950 0 0} \
    {7 -2  8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.950 0 0} \
    {7 -3  8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.950 0 0} \
    {7 -4  8 [expr {2*$shape}] $marker [expr {3*$shape}] 0.950 0 0} \
    {7 -5  8 [expr {2*$shape}] $marker [expr {4*$shape}] 0.950 0 0} \
    {7 -6  8 [expr {2*$shape}] $marker [expr {4*$shape}] 0.950 0 0} \
    {7 -3  8 $shape $marker [expr {4*$shape}] 0.950 1 0} \
    {7  0  8 [expr {4*$shape}] $marker [expr {4*$shape}] 0.950 0 0} \
    {7 -1  8 [expr {4*$shape}] $marker [expr {4*$shape}] 0.950 0 0} \
    {7 -2  8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.950 0 0} \
    {7 -3  8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.950 0 0} \
    {7 -4  8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.950 0 0} \
    {7 -5  8 $shape $marker [expr {10*$shape}] 0.950 2 0} \
    {7 -6  8 [expr {4*$shape}] $marker [expr {10*$shape}] 0.950 0 0} \
    {5 -2  8 $shape $marker [expr {10*$shape}] 0.950 1 0} \
    {7  0  8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.950 0 0} \
    {7 -1  8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.950 0 0} \
    {7 -2  8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.950 0 0} \
    {7 -3  8 [expr {8*$shape}] [expr {2*$marker}] [expr {10*$shape}] 0.950 0 0} \
    {7 -4  8 $shape $marker [expr {50*$shape}] 0.950 2 0} \
    {7 -5  8 [expr {8*$shape}] [expr {2*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -6  8 [expr {8*$shape}] [expr {2*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {3 -1  8 $shape $marker [expr {50*$shape}] 0.950 1 0} \
    {7  0  8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -1  8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -2  8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -3  8 $shape $marker [expr {50*$shape}] 0.950 2 0} \
    {7 -4  8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -5  8 [expr {16*$shape}] [expr {4*$marker}] [expr {50*$shape}] 0.950 0 0} \
    {7 -6  8 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {3 -2  8 $shape $marker [expr {100*$shape}] 0.990 1 0} \
    {7  0 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {7 -1 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {7 -2 16 $shape $marker [expr {100*$shape}] 0.990 2 0} \
    {7 -3 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {7 -4 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {7 -5 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {7 -6 16 [expr {16*$shape}] [expr {4*$marker}] [expr {100*$shape}] 0.990 0 0} \
    {3  0  8 $shape $marker [expr {100*$shape}] 0.990 1 0} \
    {7  0 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -1 32 $shape $marker [expr {100*$shape}] 0.999 2 0} \
    {7 -2 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -3 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -4 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -5 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -6 32 [expr {32*$shape}] [expr {8*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {3 -1  8 $shape $marker [expr {100*$shape}] 0.999 1 0} \
    {7  0 64 $shape $marker [expr {100*$shape}] 0.999 2 0} \
    {7 -1 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -2 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -3 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -4 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -5 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0} \
    {7 -6 64 [expr {64*$shape}] [expr {16*$marker}] [expr {100*$shape}] 0.999 0 0}]

set failed 0
if {$resume} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -single_step_dr -output_drc $checkpoints/$run/eco_drc.rpt -verbose 1
        drt::step_dr 7 0 3 $shape $shape $shape 0.950 3 1
        puts "eco_route: routing pass, [detailed_route_num_drvs] violations"
        set pass 0
        foreach row $repair_passes {
            if {[detailed_route_num_drvs] == 0} break
            drt::step_dr {*}[subst $row]
            puts "eco_route: repair pass [incr pass], [detailed_route_num_drvs] violations"
        }
        drt::step_end
    } message]
    set output [utl::teeStringEnd]
} elseif {$bare > 0} {
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir $checkpoints/$run
    utl::teeStringBegin
    set failed [catch {
        detailed_route \
            -output_drc $checkpoints/$run/eco_drc.rpt \
            -drc_report_iter_step 1 \
            -droute_end_iter 64 \
            -verbose 1
    } message]
    set output [utl::teeStringEnd]
}
if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
        set channel [open $stops a]
        puts $channel [list $run $pin]
        close $channel
        puts "eco_route: stopped on $pin without access in run $run"
    }
    error $message
}
if {[file exists $checkpoints/$run/eco_drc.rpt]} {
    file copy -force $checkpoints/$run/eco_drc.rpt $violations
}

# The router's own count, since a stepped run writes its report only at
# its end
set count [expr {($resume || $bare > 0) ? [detailed_route_num_drvs] : 0}]
puts "eco_route: $count router violations"
if {$count > 0} {
    error "detailed routing left $count violations"
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

# Rerouted nets, against the signatures of the routed database
set wires {}
set channel [open $build/${eco}_wires.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set wires [lindex $line 0] [lrange $line 1 end]
}
close $channel
set changed 0
set added 0
foreach net [routable_nets] {
    set wire [$net getWire]
    set signature [expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}]
    if {![dict exists $wires [$net getName]]} {
        incr added
    } elseif {[dict get $wires [$net getName]] ne $signature} {
        incr changed
    }
}
puts "eco_route: $changed nets routed again, $added new nets"
save_stage $eco
file delete -force $checkpoints

# ----------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------

# The database is saved ahead of extraction, which drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$eco.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/$eco.spef
}
report_corners $eco
report_cells
