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
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stp_engine.lef
}
