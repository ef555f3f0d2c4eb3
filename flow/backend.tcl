# ----------------------------------------------------------------------
# backend.tcl    Corners, clock wires and reports after placement
# ----------------------------------------------------------------------

# The top's back end times each partition by its routed views, not by the
# abstract of the placed partition that the top was placed with.
set partition_views $root/build/flow/stp_engine/views

# PARTITION_VIEWS names earlier views, such as those of the partition's
# global-routed database, so that the top's tree can be built while the
# partition is still being routed. Later top stages then read the routed
# views.
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

set top_layer     $::env(TOP_LAYER)
set clock_layers  $::env(CLOCK_LAYERS)
set rcx_rules     $kit/rcx_patterns.rules

# Margins in ps
# The setup margin covers the step from estimated to extracted wires. The
# hold margin leaves room for the block's hold being read a few ps worse
# at the top than alone.
set setup_margin 5
set hold_margin  10

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

proc library_files {corner} {
    global kit level partition_views
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach part {AO INVBUF OA SIMPLE SEQ} {
            lappend files [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    lappend files $kit/lib/NLDM/fakeram_256x64.lib
    if {$level eq "stp_top"} {
        lappend files $partition_views/stp_engine_$corner.lib
    }
    foreach file $files {
        if {![file exists $file]} {
            error "no Liberty file $file"
        }
    }
    return $files
}

# Setup and hold are repaired together at the slow and the fast corner.
proc load_corners {stage} {
    global build
    read_db $build/$stage.odb
    define_corners SS FF
    foreach corner {SS FF} {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    set_upper_layer_rc
}

# The platform gives M8 and M9 no resistance, which stops power analysis
# (PSM-0021), so they take the extraction rules' resistance and the
# capacitance of M7. Only the top's supply straps use them.
proc set_upper_layer_rc {} {
    set tech [ord::get_db_tech]
    foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
        if {[$tech findLayer $layer] ne "NULL"} {
            set_layer_rc -layer $layer -resistance $resistance -capacitance 1.4703e-1
        }
    }
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# the clock layers of the level, whose own values are taken instead.
proc set_clock_wire_rc {} {
    global clock_layers
    set_wire_rc -clock -layers $clock_layers
}

# Constraints with the tree in place: port budgets then count from the
# registers' mean clock arrival, and every clock is propagated.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_clock_wire_rc
}

proc set_backend_routing_layers {} {
    global top_layer clock_layers
    set_routing_layers -signal M2-$top_layer -clock [join $clock_layers -]
}

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram_* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}

# A net of the tree is on the register tree of the clock net when only
# buffers and inverters lie between the two, and no clock gate.
proc ungated_clock_net {net clock_net} {
    while {$net ne $clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

# Buffers that drive leaf nets of the register tree
proc register_leaf_buffers {clock_net} {
    set buffers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $clock_net} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                incr flops
            }
        }
        if {$flops > 0 && [ungated_clock_net $net $clock_net]} {
            lappend buffers [$driver getInst]
        }
    }
    return $buffers
}

# Each SRAM gets a buffer of its own beside its clock pin, a twin of the
# nearest ungated leaf buffer. The flops next to the SRAMs are all behind
# clock gates, which must not gate an SRAM, and the nearest ungated leaf
# lies 70 to 95 um away. Fed from the same net as its twin, the buffer
# clocked the SRAM 55 ps after the flops' mean, because of that wire, so
# it is fed one level further up, which leaves it some 30 ps after.
proc hang_srams {clock_net sram_pins} {
    set block [ord::get_db_block]
    set buffers [register_leaf_buffers $clock_net]
    if {![llength $buffers]} {
        error "the tree has no ungated leaf for the SRAMs"
    }
    set k 0
    foreach iterm $sram_pins {
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach buffer $buffers {
            lassign [$buffer getLocation] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $buffer $distance]
            }
        }
        set twin [lindex $best 0]
        set source [[$twin findITerm A] getNet]
        set upstream [$source getFirstOutput]
        if {$upstream ne "NULL" && [string match BUF* [[[$upstream getInst] getMaster] getName]]} {
            set source [[[$upstream getInst] findITerm A] getNet]
        }
        set buffer [odb::dbInst_create $block [$twin getMaster] clkbuf_sram_$k]
        set net [odb::dbNet_create $block clknet_sram_$k]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "cts_sram: %s on clkbuf_sram_%d, fed beside %s, %.1f um away" [[$iterm getInst] getName] \
            $k [$twin getName] [expr {[lindex $best 1] / 1000.0}]]
        incr k
    }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Latency at every register and macro clock pin, by corner: mean, spread,
# and each SRAM's own
proc report_clock_arrivals {stage} {
    set pins [::clock_arrival::latencies {}]
    foreach clock [dict keys $pins] {
        set times {}
        set srams {}
        dict for {pin corners} [dict get $pins $clock] {
            set name [sta::get_full_name $pin]
            dict for {corner time} $corners {
                dict lappend times $corner [sta::time_sta_ui $time]
                if {[string match *u_macro/clk $name]} {
                    lappend srams [format "%s %s %.1f" $corner $name [sta::time_sta_ui $time]]
                }
            }
        }
        dict for {corner values} $times {
            set values [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "%s: %s %s latency mean %.1f ps, min %.1f, max %.1f, %d pins" $stage $clock $corner \
                $mean [lindex $values 0] [lindex $values end] [llength $values]]
        }
        foreach line $srams {
            lassign $line corner name time
            puts [format "%s: %s %s SRAM %s %.1f ps" $stage $clock $corner $name $time]
        }
    }
}

# Setup and hold at both corners
proc report_corners {stage} {
    global build
    set file $build/reports/$stage.rpt
    file mkdir [file dirname $file]
    set channel [open $file w]
    close $channel
    foreach corner {SS FF} {
        puts [format "%s: %s setup %.1f ps (tns %.1f), hold %.1f ps" $stage $corner \
            [corner_slack $corner max] [corner_tns $corner] [corner_slack $corner min]]
    }
    report_checks -path_delay max -group_path_count 5 -format end >> $file
    report_checks -path_delay max -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -group_path_count 5 -format end >> $file
    report_checks -path_delay min -fields {slew capacitance fanout} >> $file
    report_clock_skew -setup >> $file
    report_clock_skew -hold >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

proc corner_slack {corner side} {
    return [sta::worst_slack -corner $corner -$side]
}

proc corner_tns {corner} {
    return [sta::total_negative_slack -corner $corner -max]
}
