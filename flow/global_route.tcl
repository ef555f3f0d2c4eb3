# ----------------------------------------------------------------------
# global_route.tcl    Global route and repair on its parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
load_corners cts
read_tree_constraints
set_partition_hold_derate
set_flow_dont_use
set_cell_padding
set_backend_routing_layers

# Capacity
# In the partition only 5% is kept back, because the write data of both
# SRAM pairs and the read multiplexer between them cross from one pair's
# pin channel to the other's, and no layer up to M4 passes over an SRAM.
# With 25% the SRAM area overflowed in 1,008 cells, with 10% in 74.
# The top's first detailed route, after a global route at 5%, failed on
# M2 and M3 shorts and end-of-line spacing in the band, where the global
# route had seen no overflow. The top therefore keeps back most of M2,
# which its cells' pins need, and a third of M3, so that the global route
# lifts the band's long wires to M4 to M7 before detailed routing.
if {$level eq "stp_top"} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.30
    set_global_routing_layer_adjustment M4-$top_layer 0.15
} else {
    set_global_routing_layer_adjustment M2-$top_layer 0.05
}

# M6 under the M8 straps over the bank SRAMs
# Over a bank, every M5 strap of the grid (2.7 um pitch) rises to the M8
# strap of its net through a column of single-cut M5-to-M8 stacks at
# 0.112 um, each with its own 54 nm M6 pad. The 58 nm between two pads
# hold no M6 wire, so no M6 track inside the strap's band runs further
# than from one column to the next. The global route still counted those
# tracks, since the pads cover only part of each, and the detailed route
# of the top held 34 to 69 M6 spacing and short markers against the pads
# from its ninth pass to its eighteenth, 39 of the last 41 in these bands
# (runs/11). The band of each M8 strap over each bank is therefore an M6
# obstruction, which the global route takes off its capacity and the
# detailed route keeps clear. M5 and M7 cross the bands as before.
proc reserve_bank_strap_bands {} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set banks {}
    foreach inst [$block getInsts] {
        if {[string match fakeram_* [[$inst getMaster] getName]]} {
            lappend banks [$inst getBBox]
        }
    }
    set count 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                    continue
                }
                foreach bank $banks {
                    set x0 [expr {max([$box xMin], [$bank xMin])}]
                    set x1 [expr {min([$box xMax], [$bank xMax])}]
                    set y0 [expr {max([$box yMin], [$bank yMin])}]
                    set y1 [expr {min([$box yMax], [$bank yMax])}]
                    if {$x0 < $x1 && $y0 < $y1} {
                        odb::dbObstruction_create $block $m6 $x0 [$box yMin] $x1 [$box yMax]
                        incr count
                    }
                }
            }
        }
    }
    if {$count == 0} {
        error "no M8 strap crosses a bank SRAM"
    }
    puts "grt_bank_bands: $count M6 obstructions under the M8 straps over [llength $banks] banks"
}
if {$level eq "stp_top"} {
    reserve_bank_strap_bands
}

# Route
# Without -allow_congestion the router stops on any overflow, and with it
# the stage.
#
# The router takes every clock net that feeds a register or a clock gate
# as a signal net. At the top it laid those nets on M2 and M3 (32,000 um
# of clock guides there, latest clock arrival 599 ps against 553 ps
# estimated on M6 and M7 after the tree, setup -343 ps). With
# -resistance_aware the clock nets and the worst tenth of the signal nets
# go to the upper layers, where the top has room (M2 and M3 down to
# 6,000 um, latest arrival 557 ps, setup -28 ps). The signed-off partition
# keeps its route.
set congestion $build/reports/grt_congestion.rpt
file mkdir [file dirname $congestion]
set route_options {}
if {$level eq "stp_top"} {
    set route_options {-resistance_aware -critical_nets_percentage 10}
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $congestion {*}$route_options
estimate_parasitics -global_routing
report_clock_arrivals grt_routed
report_corners grt_routed

# Repair
# Each repair moves cells, and the nets it touched are routed again
# incrementally, so that the stage ends with no overflow as well.
#
# At the top, setup read on the extracted route of run 12 was 9 ps worse
# than on this stage's estimate on the worst path, so the top is repaired
# here to 15 ps of setup. Its hold moved by 22 ps (SS) to 30 ps (FF), but
# on few paths: the routed ECO repaired 1,416 endpoints to 10 ps, while a
# 30 ps margin here took in 17,443 endpoints (runs/14), so hold keeps its
# 10 ps and the ECO repairs the rest.
if {$level eq "stp_top"} {
    set setup_margin 15
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Legalize
# At the top, a buffer that repair put on a long wire was left unplaced by
# the legalizer's default search of 27 um (DPL-0036). Such a buffer can
# land over a partition, whose middle lies 67 um from the nearest row.
if {$level eq "stp_top"} {
    detailed_placement -max_displacement {60 80}
} else {
    detailed_placement
}
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $congestion \
    {*}$route_options
check_placement -verbose

estimate_parasitics -global_routing
report_clock_arrivals grt
report_corners grt
report_cells
save_stage grt
