# ----------------------------------------------------------------------
# cell_mix.tcl    Utilization and threshold flavour share of one level
# ----------------------------------------------------------------------

# openroad -exit scripts/cell_mix.tcl with LEVEL set, from the project's
# root. DB names another database than the flow's placed one.

set root     [file normalize [file join [file dirname [info script]] ..]]
set level    [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$root/build/flow/$level/place.odb"}]
set slvt_limit 35.0

proc stop {message} {
    global level
    puts "cell_mix $level: $message"
    puts "cell_mix $level: FAIL"
    exit 1
}

if {$level ni {stp_engine stp_top}} {
    stop "LEVEL must be stp_engine or stp_top"
}
if {![file exists $database]} {
    stop "no database $database"
}
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no design"
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
    stop "$database has no core area"
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Well taps, end caps, fillers and decaps are left out of both figures:
# they carry no logic, and fillers would take a routed core to 100%.
set flavours {L 0 R 0 SL 0}
set flavour_area {L 0.0 R 0.0 SL 0.0}
set cell_area  0.0
set macro_area 0.0
set physical   0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    dict incr flavours $flavour
    dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {[llength $unknown]} {
    stop "cells of no known flavour: [lrange [lsort -unique $unknown] 0 4]"
}
if {$cells == 0} {
    stop "$database holds no standard cells"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set share       [expr {100.0 * [dict get $flavours SL] / $cells}]

puts [format "%-22s %12s %12s" figure value unit]
puts [format "%-22s %12.1f %12s" "core area" $core_area um2]
puts [format "%-22s %12.1f %12s" "cell area" $cell_area um2]
puts [format "%-22s %12.1f %12s" "macro area" $macro_area um2]
puts [format "%-22s %12.1f %12s" utilization $utilization %]
puts [format "%-22s %12d %12s" "cells" $cells ""]
puts [format "%-22s %12d %12s" "physical cells apart" $physical ""]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts [format "%-22s %12.1f %12s" "$label share" [expr {100.0 * [dict get $flavours $flavour] / $cells}] "% of cells"]
}
puts [format "%-22s %12.1f %12s" "SLVT area share" [expr {100.0 * [dict get $flavour_area SL] / $cell_area}] "% of area"]

set passed [expr {$share <= $slvt_limit}]
puts [format "%-4s  slvt                   %.1f%% of %d cells, at most %.0f%%" [expr {$passed ? "PASS" : "FAIL"}] $share $cells $slvt_limit]
puts [format "cell_mix %s: utilization %.1f%%, SLVT %.1f%%, %s" $level $utilization $share [expr {$passed ? "PASS" : "FAIL"}]]
if {!$passed} {
    exit 1
}
