# ----------------------------------------------------------------------
# place.tcl    Placement at the slow corner with scan chains stitched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
load_stage pins
read_constraints
set_flow_dont_use

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Tie cells
# One tie cell a load, so that no constant crosses the block
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
report_stage global

# Scan chains
if {$level eq "stp_top"} {
    set through {}
    for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
        lappend through [list u_engine[expr {$k / 4}] [expr {$k % 4}]]
    }
    set reg_flops [lmap cell [all_registers -clock clk_reg -cells] {sta::sta_to_db_inst $cell}]
    stitch_chains $::env(SCAN_CHAINS) $through $reg_flops
} else {
    stitch_chains $::env(SCAN_CHAINS)
}
check_constraints

# Port buffers
# Every port that switches gets a buffer of its own beside its pin, so that
# the block's pins see one known cell.
buffer_ports

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
report_stage legal

# Setup repair
# The clock is still ideal here. Repair works towards the first tree with
# the slow corner's OCV and uncertainty already in place.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_cells
save_stage place

# Functional view
# scan_en held low as in sign-off's functional mode, so that the worst
# paths shown are the design's own and not the scan enable tree
set_case_analysis 0 [get_ports scan_en]
report_stage place_func
