# ----------------------------------------------------------------------
# floorplan.tcl    Outline of the cascade engine from its cell area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage scan

# Cell and macro area
set units      [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline
# A 2:3 core (width to height) at 54% utilization. The width is a multiple
# of 0.432 um, which holds whole sites (0.054) and M5 tracks (0.048), and
# the height an even number of rows.
set utilization 0.54
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {ceil(sqrt($core_area * 2.0 / 3.0) / 0.432 - 1e-6) * 0.432}]
set core_height [expr {ceil($core_width * 1.5 / 0.54 - 1e-6) * 0.54}]
set margin      1.08
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
save_stage floorplan
