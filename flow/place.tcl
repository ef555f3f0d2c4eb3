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

# Density
# PLACE_DENSITY is either a value or "measured". Measured, the target is
# twice the share of the free core that the cells will take once the tree
# and repairs have added their growth, so that no region is packed to
# more than half of what the logic as a whole could use.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [[ord::get_db_block] getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set halo [expr {2 * $macro_halo}]
        set free_area [expr {$free_area - double([$master getWidth]) / $units * [$master getHeight] / $units \
            - $halo * (double([$master getWidth] + [$master getHeight]) / $units + $halo)}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set growth 1.3
if {$::env(PLACE_DENSITY) eq "measured"} {
    set density [expr {min(0.6, max(0.3, 2 * $growth * $cell_area / $free_area))}]
} else {
    set density $::env(PLACE_DENSITY)
}
puts [format "place_density: cells %.1f um2, free core %.1f um2, target density %.3f" $cell_area $free_area $density]

# Global placement
set padding {}
if {[info exists ::env(CELL_PADDING)] && $::env(CELL_PADDING) > 0} {
    set padding [list -pad_left $::env(CELL_PADDING) -pad_right $::env(CELL_PADDING)]
}
set_cell_padding

# Mask datapath region
# Left to itself, global placement spread the mask datapath along the
# whole band: its first stages by the pixel pins in the west, its
# multipliers 400 um east, and its index flops back by the weight table in
# the west, which cost 370 um of wire inside a cycle (runs/13, runs/14).
# Its cells are therefore kept in a box at the west edge, centred on the
# pixel pins, during global placement only. The box is dropped before
# repair and legalization, so that their buffers and moves are not bound
# to it.
if {$level eq "stp_top"} {
    set block [ord::get_db_block]
    set pin_ys {}
    foreach bterm [$block getBTerms] {
        if {[string match pix_* [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            lappend pin_ys $y
        }
    }
    set mask_cells {}
    set mask_area 0.0
    foreach inst [$block getInsts] {
        if {[string match u_mask_datapath/* [$inst getName]]} {
            lappend mask_cells $inst
            set master [$inst getMaster]
            set mask_area [expr {$mask_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        }
    }
    # A square at the placement density, with room for padding and growth
    set side [expr {int(sqrt($growth * $mask_area / $density) * $units)}]
    set pin_middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
    set x0 [$core xMin]
    set y0 [expr {max([$core yMin], $pin_middle - $side / 2)}]
    set mask_region [odb::dbRegion_create $block mask_datapath]
    odb::dbBox_create $mask_region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
    set mask_group [odb::dbGroup_create $mask_region mask_datapath]
    foreach inst $mask_cells {
        $mask_group addInst $inst
    }
    puts [format "place_region: mask datapath %d cells, %.1f um2, in %.1f x %.1f um at (%.1f, %.1f)" \
        [llength $mask_cells] $mask_area [expr {double($side) / $units}] [expr {double($side) / $units}] \
        [expr {double($x0) / $units}] [expr {double($y0) / $units}]]
}
global_placement -timing_driven -routability_driven -density $density {*}$padding
if {$level eq "stp_top"} {
    odb::dbGroup_destroy $mask_group
    odb::dbRegion_destroy $mask_region
}
report_stage global

# Scan chains
if {$level eq "stp_top"} {
    # Global placement's repair has buffered the nets between the scan
    # ports and the partitions' scan pins, which the chains now rewire.
    # Those buffers are removed first, because the stitching would leave
    # them floating with undriven inputs.
    set scan_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "stp_engine"} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend scan_nets [$iterm getNet]
            }
        }
    }
    set scan_buffers {}
    while {[llength $scan_nets]} {
        set scan_nets [lassign $scan_nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || $inst in $scan_buffers} continue
            lappend scan_buffers $inst
            foreach pin {A Y} {
                set other [[$inst findITerm $pin] getNet]
                if {$other ne "NULL"} {
                    lappend scan_nets $other
                }
            }
        }
    }
    if {[llength $scan_buffers]} {
        remove_buffers {*}[lmap inst $scan_buffers {$inst getName}]
    }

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
