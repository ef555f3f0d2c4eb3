# ----------------------------------------------------------------------
# grid.tcl    Power grid of the top level, M1 to M9
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {double([[$block getCoreArea] yMin]) / $units}]

# Partition row and middle
# The partition's LEF gives its supply pins only where the M8 straps cross
# them, at the feed points of its own IR run, which were taken from this
# pattern. The pattern places one M8 pair astride the middle of the
# partition's height, which is also the middle of its full M5 straps.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stp_engine"} {
        lappend rows [expr {double([lindex [$inst getLocation] 1]) / $units}]
        set partition [$inst getMaster]
    }
}
set rows [lsort -unique -real $rows]
if {[llength $rows] != 1} {
    error "expected the partitions in one row, found rows at $rows"
}
set partition_y [lindex $rows 0]
set pin_middle  [expr {double([$partition getHeight]) / 2 / $units}]

# M8 pattern
# The first pair crosses every partition 3.52 um above its south edge,
# where its port registers and buffers draw most current, and a later
# pair stands astride the partition middle, its inner edges about 0.5 um from
# it. The pitch is the largest multiple of 0.02 um within 20 um that
# allows that at the spacing of wide M8 (1.0 um), and the spacing then
# takes up the rounding. Straps are 2.0 um, the widest that M8 allows.
set m8_width    2.0
set m8_first    3.52
set m8_span     [expr {$pin_middle - $m8_first - ($m8_width + 1.0) / 2}]
set m8_pairs    [expr {int(ceil($m8_span / 20.0))}]
set m8_pitch    [expr {floor($m8_span / $m8_pairs / 0.02) * 0.02}]
set m8_spacing  [expr {round((2 * ($pin_middle - $m8_first - $m8_pairs * $m8_pitch) - $m8_width) / 0.02) * 0.02}]
set m8_offset   [expr {round(fmod($partition_y + $m8_first - $core_y, $m8_pitch) / 0.08) * 0.08}]
puts [format "pdn: M8 pitch %.2f um, spacing %.2f um, offset %.2f um for partitions at y = %.3f um, pin middle %.3f um" \
    $m8_pitch $m8_spacing $m8_offset $partition_y $pin_middle]

# Standard-cell grid
# M6 and M7 stay free for the top's signals, which cross the partitions
# there. The M5 to M8 stacks are single cuts 0.112 um apart along the
# strap, each with its own M6 and M7 pad: a via array across a wide M8
# strap puts an M6 pad taller than the deck's 0.64 um (M6.W.2), and the M7
# pads of single cuts grow to 70 nm for their minimum area, which needs
# that pitch for the deck's 40 nm M7 spacing. The M8 to M9 vias take a
# 0.114 um cut pitch, which the GDS check needs on this kit.
#
# The deck allows no M9 wider than 2 um, so each rail's M9 is a bundle of
# 2 um straps under its column of pads. Six are asked for, 3 um apart, but
# pdngen cuts the straps of each call against those of earlier calls with
# both sides padded by the 1 um spacing of wide M9, and removes every
# second one. The grid is built and signed off with three, 6 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8  -offset 2.16 -spacing 0.072
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
foreach {net first} {VSS 8.64 VDD 28.08} {
    for {set strap 0} {$strap < 6} {incr strap} {
        add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 38.88 -offset [expr {$first + 3.0 * $strap}] -nets $net
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -split_cuts {M6 0.112 M7 0.112}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# Their halo is half the rows' keep-out, so that the core's M5 straps
# always reach the rail on the keep-out's edge. With the full keep-out,
# that rail lay on the strap ends and got no via wherever the row grid
# put a row edge exactly there.
set grid_halo [lrepeat 4 [expr {$macro_halo / 2}]]

# Bank SRAMs
# Their own M5 straps cross the M4 supply bars at 2.7 um, since the IR
# run draws an SRAM's current at the middle of each bar.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo $grid_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.7 -offset 1.0 -spacing 0.072
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -split_cuts {M6 0.112 M7 0.112}

# Partitions
# Their M5 supply pins are fed only where the M8 straps cross them.
define_pdn_grid -name partitions -macro -cells stp_engine -voltage_domains CORE -halo $grid_halo
add_pdn_connect -grid partitions -layers {M5 M8} -split_cuts {M6 0.112 M7 0.112}
