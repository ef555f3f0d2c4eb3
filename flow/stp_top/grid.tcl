# ----------------------------------------------------------------------
# grid.tcl    Power grid of the top level, M1 to M9
# ----------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, M5 straps down to them, and M8 and M9 above. M6 and
# M7 stay free for the top's signals, which cross the partitions there.
# M8 runs at 18.16 um, so a partition's M5 straps are fed at most 20 um
# apart. The M5 to M8 via stacks take a 0.078 um cut pitch, since the
# default one puts V6 cuts 34 nm apart against the deck's 45 nm, and the
# M8 to M9 vias take 0.114 um, which the GDS check needs on this kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8  -offset 2.16  -spacing 0.072

# M8 phase and pitch
# A partition draws most of its current along its south edge, where its
# port registers and buffers sit. The M8 pattern is shifted so that a pair
# of straps crosses every partition 3.52 um above that edge, which the
# partition's own IR run then has as its first feed points. At a pitch of
# 18.16 um the first pair then also lies near the core's south edge (3.84
# um up for the partition row at 129.6 um).
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / $units}]
set rows   {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "stp_engine"} {
        lappend rows [expr {double([lindex [$inst getLocation] 1]) / $units}]
    }
}
set rows [lsort -unique -real $rows]
if {[llength $rows] != 1} {
    error "expected the partitions in one row, found rows at $rows"
}
set partition_y [lindex $rows 0]
set m8_pitch    18.16
set m8_offset  [expr {round(fmod($partition_y + 3.52 - $core_y, $m8_pitch) / 0.08) * 0.08}]
puts [format "pdn: M8 offset %.2f um for partitions at y = %.3f um" $m8_offset $partition_y]
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch $m8_pitch -offset $m8_offset -spacing 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 38.88 -offset 8.64  -spacing 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank SRAMs: M4 supply bars under the M5 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# Partitions
# Their M5 supply pins are fed only where the M8 straps cross them.
define_pdn_grid -name partitions -macro -cells stp_engine -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}
