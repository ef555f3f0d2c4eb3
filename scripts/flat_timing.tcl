# ----------------------------------------------------------------------
# flat_timing.tcl    Flat timing of the top with its four partitions
# ----------------------------------------------------------------------

# sta -exit scripts/flat_timing.tcl, one corner and mode a session, with
# CORNER (SS or FF), MODE (func or shift), TOP_NETLIST, PARTITION_NETLIST,
# TOP_SPEF, PARTITION_SPEF and REPORTS set. PROPAGATED=1 times a built
# clock tree, and SOURCE labels the results.

set root [file normalize [file join [file dirname [info script]] ..]]
set kit  $root/build/kit/asap7

proc stop {message} {
    puts "flat_timing: $message"
    puts "flat_timing: FAIL"
    exit 1
}

foreach name {CORNER MODE TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner     $::env(CORNER)
set mode       $::env(MODE)
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED) eq "1"}]
set source     [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "given"}]
if {$corner ni {SS FF} || $mode ni {func shift}} {
    stop "no corner $corner or mode $mode"
}
set sdc_files [list $root/constraints/stp_top_$mode.sdc $root/constraints/stp_top.sdc]
foreach file [concat [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF)] $sdc_files] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# ----------------------------------------------------------------------
# Views and netlists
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

# Tap cells and end caps have no Liberty view and link as empty boxes.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
sta::redirect_string_begin
set linked [link_design stp_top]
set link_findings [regexp -all -inline -line {^Warning.*not found.*$} [sta::redirect_string_end]]
set unknown [lsort -unique [lmap line $link_findings {
    expr {[regexp {module (\S+) not found} $line -> cell] && ![string match TAPCELL_* $cell] ? $cell : [continue]}}]]
if {!$linked || [llength $unknown]} {
    stop "stp_top does not link, cells without a view: $unknown"
}

set partitions [lsort [lmap cell [get_cells *] {expr {[get_property $cell ref_name] eq "stp_engine" ? [get_full_name $cell] : [continue]}}]]
if {$partitions ne {u_engine0 u_engine1 u_engine2 u_engine3}} {
    stop "partitions found: $partitions, expected u_engine0 to u_engine3"
}

# ----------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------

# Port loads
# OpenSTA uses a load set on a port only in parasitics read after it, so
# the constraints' set_load lines are applied ahead of the SPEF.
set loads 0
foreach file $sdc_files {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_load\s} $line]} {
            eval $line
            incr loads
        }
    }
    close $channel
}
if {$loads == 0} {
    stop "the constraints set no port load"
}

# Parasitics
# Every SPEF is read once. A second reading with -path adds the
# partition's capacitance to the first, while a second reading of the top
# drops the partitions' part of the nets that cross. They are read before
# the constraints, because the port budgets count from the register that
# lies nearest the mean clock arrival when the constraints are read. Read
# after them, the flat check of run 15 took a partition register 34 ps
# before the top's mean at FF.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(PARTITION_SPEF)
}

# Constraints
if {$propagated} {
    set ::clock_tree_built 1
}
sta::redirect_string_begin
foreach file $sdc_files {
    read_sdc $file
}
# The shift constraints hold the clock gates' SE pins at 0 against the 1
# that scan_en propagates (Warning 1521), which is no finding.
set findings [string trim [sta::redirect_string_end]]
set findings [join [lmap line [split $findings "\n"] {
    expr {[regexp {^Warning 1521: .* on pin \S+/SE\.$} $line] ? [continue] : $line}}] "\n"]
if {$findings ne ""} {
    puts $findings
    stop "the constraints of mode $mode name objects that do not exist"
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set failures 0
proc check {name passed detail} {
    global failures
    puts [format "%-4s  %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name "$detail"]
    if {!$passed} {
        incr failures
    }
}

# A driver without parasitics counts only when its net has a load. The
# SRAMs' unread outputs, dangling buffer outputs and unread input bits have
# no net to annotate.
proc driver_net {pin} {
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
        set net [[$pin term] net]
    }
    return $net
}

proc has_load {net} {
    set loads 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr loads
        }
    }
    $pins finish
    return [expr {$loads > 0}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    stop "cannot read the annotation report"
}
set loaded {}
set unloaded 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "cannot find the driver $name of the annotation report"
    }
    set net [driver_net $pin]
    if {$net ne "NULL" && [has_load $net]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
set instances [llength [get_cells -hierarchical *]]
check annotation/$mode/$corner [expr {[llength $loaded] == 0}] \
    "[llength $loaded] loaded nets without full parasitics among $instances instances, $unloaded drivers without load [lrange $loaded 0 4]"

# The clock gates' SE pins, held at 0 by the shift constraints, are no
# finding.
sta::redirect_string_begin
check_setup -verbose
set setup_findings [string trim [sta::redirect_string_end]]
set setup_findings [join [lmap line [split $setup_findings "\n"] {
    expr {[regexp {^Warning 1521: .* on pin \S+/SE\.$} $line] ? [continue] : $line}}] "\n"]
check constrained/$mode/$corner [expr {$setup_findings eq ""}] \
    "check_setup [expr {$setup_findings eq "" ? "clean" : [lindex [split $setup_findings "\n"] 0]}]"

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
check setup/$mode/$corner [expr {$setup >= 0}] [format "worst %.1f ps, total %.1f ps" $setup $tns]
check hold/$mode/$corner [expr {$hold >= 0}] [format "worst %.1f ps" $hold]

# Reports
file mkdir $::env(REPORTS)
set report $::env(REPORTS)/${mode}_$corner.rpt
sta::redirect_file_begin $report
puts "Flat timing of stp_top, mode $mode, corner $corner, parasitics $source"
foreach name [lsort [array names ::clock_arrival::chosen]] {
    puts "Port budgets count from [lindex [split $name ,] 1] ([lindex [split $name ,] 0])"
}
puts $annotation
puts $setup_findings
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -format full_clock_expanded
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew capacitance fanout} -format full_clock_expanded
report_clock_skew
sta::redirect_file_end

puts [format "flat_timing %s %s: setup %.1f ps, hold %.1f ps, parasitics %s, %s" $mode $corner $setup $hold \
    $source [expr {$failures ? "FAIL" : "PASS"}]]
if {$failures} {
    exit 1
}
