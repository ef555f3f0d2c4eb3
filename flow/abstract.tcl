# ----------------------------------------------------------------------
# abstract.tcl    LEF and one corner's Liberty of the placed partition
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
read_db $build/place.odb
read_libraries $corner
read_constraints
check_constraints
estimate_parasitics -placement

# The top drives clk_core from its own tree, so the port's driving cell
# must not enter the arcs of the model.
set_drive 0 [get_ports clk_core]

set views $build/abstract
file mkdir $views
write_timing_model -library_name stp_engine_$corner -cell_name stp_engine $views/stp_engine_$corner.lib

# Clock tree arcs
# Before the partition's tree is built its clock pin drives one unbuffered
# net, whose 0.6 to 1.5 ns would stand in the model for a tree of a few
# hundred ps and shift every pin check at the top. Those two arcs are
# dropped until the views come from a database with a tree.
if {![info exists ::clock_tree_built]} {
    set channel [open $views/stp_engine_$corner.lib]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq "timing() \{" && [string match *_clock_tree_path* [join [lrange $lines $i+1 $i+2]]]} {
            set indent [string range $line 0 [expr {[string first t $line] - 1}]]
            while {[lindex $lines $i] ne "$indent\}"} {
                incr i
            }
            continue
        }
        lappend kept $line
    }
    set channel [open $views/stp_engine_$corner.lib w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stp_engine.lef
}
