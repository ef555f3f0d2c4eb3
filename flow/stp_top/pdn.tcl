# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the top level, M1 to M9
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on M1 and M2, M5 straps down to them, and M8 and M9 above. M6 and
# M7 stay free for the top's signals, which cross the partitions there.
# M8 runs at 19.44 um, so a partition's M5 straps are fed at most 20 um
# apart. The M8 to M9 vias take a 0.114 um cut pitch, which the GDS check
# needs on this kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 10.8  -offset 2.16  -spacing 0.072
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 19.44 -offset 4.32  -spacing 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 38.88 -offset 8.64  -spacing 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank SRAMs: M4 supply bars under the M5 straps
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# Partitions
# Their M5 supply pins are fed only where the M8 straps cross them.
define_pdn_grid -name partitions -macro -cells stp_engine -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M5 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
