# ----------------------------------------------------------------------
# pdn.tcl    Power grid of the cascade engine, M1 to M5
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage taps

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M5 straps are the partition's supply pins. The top joins them where
# its M8 straps cross, at most 20 um apart, and routes its own signals over
# the partition on M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
# The macros' M4 supply bars take vias from every M5 strap that crosses them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
