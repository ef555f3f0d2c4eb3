# ----------------------------------------------------------------------
# macros.tcl    Feature-store SRAMs of the cascade engine
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage floorplan

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top   [expr {double([$core yMax]) / $units}]

# Pairs
# The two macros of a pair hold the two halves of one feature word, so
# they share address and enable nets. Their pin edges face each other
# across one channel, where those nets fan out and take hold buffers.
set pairs {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set key {}
    foreach pin {addr_in[0] addr_in[7] ce_in} {
        lappend key [[[$inst findITerm $pin] getNet] getName]
    }
    dict lappend pairs $key $inst
}
if {[dict size $pairs] != 2 || [llength [lindex [dict values $pairs] 0]] != 2} {
    error "expected two pairs of fakeram_256x64 sharing an address, found: [dict keys $pairs]"
}

set master  [[lindex [dict values $pairs] 0 0] getMaster]
set width   [expr {double([$master getWidth]) / $units}]
set height  [expr {double([$master getHeight]) / $units}]
set channel 8.64
set pair_width [expr {2 * $width + $channel}]

# Arrangement
# Both pairs stand in a row against the north edge when the core is wide
# enough, else they are stacked in the north-west corner. The west macro
# of a pair is mirrored so that its pins face east into the channel.
# Rows start on a multiple of 0.048 um, which puts the M4 pins on tracks
# and keeps the top edge inside the core.
set core_width [expr {$core_right - $core_left}]
set north_row  [expr {floor(($core_top - $height) / 0.048) * 0.048}]
if {$core_width >= 2 * $pair_width} {
    set arrangement row
    set origins [list [list $core_left $north_row] [list [expr {$core_right - $pair_width}] $north_row]]
} else {
    set arrangement stacked
    set origins [list [list $core_left $north_row] [list $core_left [expr {$north_row - $height}]]]
}

foreach pair [dict values $pairs] origin $origins {
    lassign $origin x y
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# Soft blockages
# An SRAM pin is reached only through its pair's channel and the channel's
# south mouth, since no layer up to M4 crosses an SRAM. Logic in the
# channels, in the mouths and in the gap between the pairs took the tracks
# that those nets need, and the first detailed route kept 303 violations at
# one mouth. Global placement keeps out of these areas, and repair may
# still put buffers there.
set mouth  [expr {round(4.32 * $units)}]
set core_y [[$block getCoreArea] yMax]
set areas  {}
foreach pair [dict values $pairs] {
    set west [[lindex $pair 0] getBBox]
    set east [[lindex $pair 1] getBBox]
    lappend areas [list [$west xMax] [$west yMin] [$east xMin] $core_y]
    lappend areas [list [expr {[$west xMax] - $mouth}] [expr {[$west yMin] - $mouth}] \
        [expr {[$east xMin] + $mouth}] [$west yMin]]
}
if {$arrangement eq "row"} {
    set first  [[lindex [dict values $pairs] 0 1] getBBox]
    set second [[lindex [dict values $pairs] 1 0] getBBox]
    lappend areas [list [$first xMax] [$first yMin] [$second xMin] $core_y]
}
foreach area $areas {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setSoft
    puts [format "macros: soft blockage %.3f %.3f %.3f %.3f" {*}[lmap value $area {expr {double($value) / $units}}]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        puts [format "macros: %s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient]]
    }
}
puts "macros: pairs $arrangement, channel $channel um"
save_stage macros
