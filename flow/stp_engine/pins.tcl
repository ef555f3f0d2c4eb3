# ----------------------------------------------------------------------
# pins.tcl    Pin plan of the cascade engine, all on the south edge
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage pdn

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]

# Groups from west to east
# The load pins lie under the SRAM stack, the bank pins towards the east,
# and clock, reset and scan in the middle, so that each group faces its
# logic. Every group is placed in pattern order, a bus from bit 0 up.
set groups {
    load     {feat_wr_valid feat_wr_addr* feat_wr_data*}
    dispatch {grp_valid grp_ready grp_half grp_row* grp_col* grp_mask* done_valid done_half done_row* done_col* hit_mask* perf_*}
    control  {clk_core rst_n scan_en scan_in* scan_out*}
    bank     {bank_req_valid bank_req_half bank_req_x* bank_req_y* bank_req_tag* bank_credit bank_rsp_valid bank_rsp_tag* bank_rsp_data*}
}

proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {[scan [expr {$bit_a eq "" ? 0 : $bit_a}] %d] - [scan [expr {$bit_b eq "" ? 0 : $bit_b}] %d]}]
}

set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] 0
}

set order {}
foreach {group patterns} $groups {
    set members {}
    foreach pattern $patterns {
        set matched {}
        dict for {name taken} $ports {
            if {!$taken && [string match $pattern $name]} {
                lappend matched $name
                dict set ports $name 1
            }
        }
        lappend members {*}[lsort -command bit_order $matched]
    }
    lappend order $group $members
}

set left [dict keys [dict filter $ports value 0]]
if {[llength $left]} {
    error "ports in no pin group: $left"
}

# Spacing
# Pins sit on M5 tracks (x = 0.012 + 0.048 k), as far apart as 90% of the
# core width allows, with a gap of 1.92 um between groups.
set count   [dict size $ports]
set gap     1.92
set span    [expr {0.9 * ($core_right - $core_left) - $gap * ([llength $groups] / 2 - 1)}]
set spacing [expr {max(0.096, floor($span / $count / 0.048) * 0.048)}]
set x [expr {($core_left + $core_right) / 2 - ($count * $spacing + $gap * ([llength $groups] / 2 - 1)) / 2}]

foreach {group members} $order {
    foreach name $members {
        set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        place_pin -pin_name $name -layer M5 -location [list $track 0.06] -pin_size {0.024 0.12} -force_to_die_boundary
        set x [expr {$x + $spacing}]
    }
    puts [format "pins: %-8s %3d pins up to x = %.3f um" $group [llength $members] $track]
    set x [expr {$x + $gap}]
}

puts [format "pins: %d pins on M5 at the south edge, %.3f um apart" $count $spacing]
save_stage pins
