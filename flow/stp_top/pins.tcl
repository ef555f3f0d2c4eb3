# ----------------------------------------------------------------------
# pins.tcl    Pin plan of the top level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
load_stage pdn

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [expr {double([$die xMax]) / $units}]
set die_height  [expr {double([$die yMax]) / $units}]
set core_left   [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_width  [expr {double([$core dx]) / $units}]

proc bit_order {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    return [expr {[scan [expr {$bit_a eq "" ? 0 : $bit_a}] %d] - [scan [expr {$bit_b eq "" ? 0 : $bit_b}] %d]}]
}

# Ports of each pattern in turn, a bus from bit 0 up
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        dict set unplaced [$bterm getName] 1
    }
}
proc take {patterns} {
    global unplaced
    set names {}
    foreach pattern $patterns {
        set matched [dict keys [dict filter $unplaced key $pattern]]
        foreach name $matched {
            dict unset unplaced $name
        }
        lappend names {*}[lsort -command bit_order $matched]
    }
    return $names
}

# Pins on tracks: M4 (y = 0.012 + 0.048 k) on the west edge, M5
# (x = 0.012 + 0.048 k) on the south and north edges
proc place_group {names edge centre step} {
    global die_height
    set position [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west  { place_pin -pin_name $name -layer M4 -location [list 0.06 $track] -pin_size {0.12 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $track 0.06] -pin_size {0.024 0.12} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$die_height - 0.06}]] -pin_size {0.024 0.12} -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
    return [list [expr {$centre - $step * [llength $names] / 2.0}] [expr {$centre + $step * [llength $names] / 2.0}]]
}

# Pixel port
# West edge, halfway between the south edge and the bank row, next to the
# skin model and the mask datapath
set bank_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_bottom [expr {min($bank_bottom, double([[$inst getBBox] yMin]) / $units)}]
    }
}
set pixel [take {pix_in_valid pix_in_sof pix_in_eol pix_in_eof pix_in_y* pix_in_cb* pix_in_cr*
                 pix_out_valid pix_out_sof pix_out_eol pix_out_eof pix_out_weight* pix_out_hue_limit* pix_out_sat_cap*}]
place_group $pixel west [expr {($core_bottom + $bank_bottom) / 2}] 0.192

# Register port
# North edge over the middle channel of the partition row, so that its
# wires reach the register block in the band between the partitions
set partitions [lsort -real [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "stp_engine" ? double([[$inst getBBox] xMax]) / $units : [continue]}}]]
set partition_left [lsort -real [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "stp_engine" ? double([[$inst getBBox] xMin]) / $units : [continue]}}]]
set middle [expr {([lindex $partitions 1] + [lindex $partition_left 2]) / 2}]
set register [take {clk_reg rst_reg_n reg_req reg_wr reg_addr* reg_wdata* reg_ack reg_rdata*}]
place_group $register north $middle 0.096

# AXI port, clock and reset
# South centre, under the tile fetch and the integral builder
set axi [take {axi_arvalid axi_arready axi_araddr* axi_arlen* axi_arid* axi_rvalid axi_rready axi_rdata* axi_rresp* axi_rlast axi_rid*}]
lassign [place_group $axi south [expr {$die_width / 2}] 0.192] axi_left axi_right
set control [take {clk_core rst_core_n scan_en}]
lassign [place_group $control south [expr {$axi_left - 1.92}] 0.192] control_left

# Scan ports
# Chain k starts and ends under the k-th of sixteen strips of the core.
# Pins that would fall on the AXI group move just beside it.
set busy_left  [expr {$control_left - 2.0}]
set busy_right [expr {$axi_right + 2.0}]
set moved_left  0
set moved_right 0
for {set k 0} {$k < 16} {incr k} {
    set x [expr {$core_left + ($k + 0.5) * $core_width / 16}]
    if {$x > $busy_left && $x < $busy_right} {
        if {$x < $die_width / 2} {
            set x [expr {$busy_left - 1.0 - 1.5 * $moved_left}]
            incr moved_left
        } else {
            set x [expr {$busy_right + 1.0 + 1.5 * $moved_right}]
            incr moved_right
        }
    }
    place_group [take [list "scan_in\\\[$k\\\]" "scan_out\\\[$k\\\]"]] south $x 0.48
}

if {[dict size $unplaced]} {
    error "ports in no pin group: [dict keys $unplaced]"
}
puts [format "pins: pixel %d west, register %d north at x = %.2f um, AXI %d and control %d south" \
    [llength $pixel] [llength $register] $middle [llength $axi] [llength $control]]
save_stage pins
