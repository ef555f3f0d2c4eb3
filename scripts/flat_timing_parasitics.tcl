# ----------------------------------------------------------------------
# flat_timing_parasitics.tcl    Netlist and parasitics of one level's database
# ----------------------------------------------------------------------

# openroad -exit scripts/flat_timing_parasitics.tcl with LEVEL, DB and OUT
# set. A routed database is extracted with the kit's OpenRCX rules. A
# placed one gets wires estimated from placement with the platform's layer
# values, as in the flow. Either is written as SPEF, and OUT/LEVEL.kind
# says which.

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    $::env(LEVEL)
set database $::env(DB)
set out      $::env(OUT)
set kit      $root/build/kit/asap7

foreach file [list $database $kit/setRC.tcl $kit/rcx_patterns.rules] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# Views
foreach vt {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${part}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {$level eq "stp_top"} {
    read_liberty $root/build/flow/stp_engine/abstract/stp_engine_SS.lib
}
read_db $database
source $kit/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Netlist and wires
file mkdir $out
file delete -force $out/$level.spef $out/$level.kind
# Fill and decap cells have no timing view, so they stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $out/$level.spef
    set kind extracted
} else {
    estimate_parasitics -placement -spef_file $out/$level.spef
    set kind estimated
}
if {![file exists $out/$level.spef] || [file size $out/$level.spef] == 0} {
    error "no parasitics written for $level"
}
set channel [open $out/$level.kind w]
puts $channel $kind
close $channel
puts "flat_timing_parasitics: $level netlist and $kind parasitics in $out"
