# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew of one level
# ----------------------------------------------------------------------

# sta -exit scripts/clock_report.tcl with LEVEL, NETLIST and SPEF set,
# and for the top also PARTITION_NETLIST and PARTITION_SPEF, which place
# the partition flat in u_engine0 to u_engine3. CORNER is SS unless set,
# and SOURCE labels the results.

set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $root/build/kit/asap7

proc stop {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
    exit 1
}

foreach name {LEVEL NETLIST SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level  $::env(LEVEL)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "given"}]
if {$level ni {stp_engine stp_top} || $corner ni {SS FF}} {
    stop "no level $level or corner $corner"
}
set inputs [list $::env(NETLIST) $::env(SPEF)]
if {$level eq "stp_top"} {
    foreach name {PARTITION_NETLIST PARTITION_SPEF} {
        if {![info exists ::env($name)]} {
            stop "$name is not set"
        }
        lappend inputs $::env($name)
    }
}
set sdc_files [list $root/constraints/${level}_func.sdc $root/constraints/$level.sdc]
foreach file [concat $inputs $sdc_files] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# Sinks of each clock within 5% of the clk_core period of the level's own
# registers' mean, the bound that sign-off puts on port registers
set align_share 0.05

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SIMPLE SEQ} {
        set found [lsort [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_2*.lib*]]
        if {![llength $found]} {
            stop "no $part $vt library of corner $corner in $kit"
        }
        lappend libraries [lindex $found 0]
    }
}
lappend libraries $kit/lib/NLDM/fakeram_256x64.lib
sta::redirect_string_begin
foreach library $libraries {
    read_liberty $library
}
sta::redirect_string_end

read_verilog $::env(NETLIST)
if {$level eq "stp_top"} {
    read_verilog $::env(PARTITION_NETLIST)
}
sta::redirect_string_begin
set linked [link_design $level]
set unknown [lsort -unique [lmap line [regexp -all -inline -line {module \S+ not found} [sta::redirect_string_end]] {
    expr {[string match "module TAPCELL_*" $line] ? [continue] : [lindex $line 1]}}]]
if {!$linked || [llength $unknown]} {
    stop "$level does not link, cells without a view: $unknown"
}

set partitions {}
if {$level eq "stp_top"} {
    set partitions [lsort [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "stp_engine" ? [get_full_name $cell] : [continue]}}]]
    if {$partitions ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
        stop "partitions found: $partitions, expected u_engine0 to u_engine3"
    }
}

set ::clock_tree_built 1
sta::redirect_string_begin
foreach file $sdc_files {
    read_sdc $file
}
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts $findings
    stop "the constraints of $level name objects that do not exist"
}
set_propagated_clock [all_clocks]

# Every SPEF is read once, after the SDC, as in the flat timing
read_spef $::env(SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# Latency of a clock pin at its active rising edge, midway between the
# early and late arrival, as sign-off counts it, for each clock that
# reaches the pin
proc latencies {pin} {
    set found {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict set found $clock [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    return $found
}

proc group_of {name} {
    if {[regexp {^(u_engine\d)/} $name -> partition]} {
        return "$partition registers"
    }
    return "own registers"
}

set rams [lmap cell [get_cells -hierarchical *] {
    expr {[get_property $cell ref_name] eq "fakeram_256x64" ? $cell : [continue]}}]
set sram_pins [lmap cell $rams {get_pins -of_objects $cell -filter "lib_pin_name == clk"}]

# Arrivals are searched by the first slack query
sta::worst_slack_cmd max

set groups {}
set missing {}
set buffers 0
# Registers that no clock reaches are found among all of them, and
# SRAMs are counted apart.
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} continue
    set name [get_full_name $pin]
    set found [latencies $pin]
    if {![dict size $found]} {
        lappend missing $name
    }
    dict for {clock value} $found {
        dict lappend groups [list $clock [group_of $name]] $value
    }
}
foreach pin $sram_pins {
    set found [latencies $pin]
    if {![dict exists $found clk_core]} {
        lappend missing [get_full_name $pin]
    } else {
        dict lappend groups [list clk_core "SRAM clock pins"] [dict get $found clk_core]
    }
}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^(BUF|CKINV|INV|HB)\S*_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} {
                incr buffers
                break
            }
        }
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures 0
proc check {name passed detail} {
    global failures
    puts [format "%-4s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

puts "Clock latency of $level at $corner, parasitics $source, in ps"
puts [format "%-9s %-22s %7s %9s %9s %9s %9s" clock sinks count min mean max skew]
set means {}
foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $key $mean
    puts [format "%-9s %-22s %7d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
}
foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
    set values [concat {*}[lmap key [dict keys $groups] {expr {[lindex $key 0] eq $clock ? [dict get $groups $key] : [continue]}}]]
    puts [format "%-9s %-22s %7d %9.1f %9s %9.1f %9.1f" $clock "all sinks" [llength $values] \
        [tcl::mathfunc::min {*}$values] "" [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

check sinks [expr {[llength $missing] == 0 && [dict size $groups] > 0}] \
    "[llength $missing] register or SRAM clock pins without a clock arrival [lrange $missing 0 2]"
check tree [expr {$buffers > 0}] "$buffers buffers and inverters on clock nets"

set period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
set bound  [expr {$align_share * $period}]
if {[dict exists $means [list clk_core "own registers"]]} {
    set reference [dict get $means [list clk_core "own registers"]]
    set apart {}
    dict for {key mean} $means {
        if {[lindex $key 0] eq "clk_core" && abs($mean - $reference) > $bound} {
            lappend apart [format "%s %+.1f" [lindex $key 1] [expr {$mean - $reference}]]
        }
    }
    check alignment [expr {[llength $apart] == 0}] \
        [format "SRAM pins and partition registers within %.1f ps of the own registers' mean %.1f ps %s" $bound $reference $apart]
} else {
    check alignment 0 "no own register of clk_core"
}

puts "clock_report $level $corner: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
    exit 1
}
