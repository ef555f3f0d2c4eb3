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
# Partition clock pins
# ----------------------------------------------------------------------

proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "stp_engine"} {
            lappend pins [$inst findITerm clk_core]
        }
    }
    return $pins
}

# The partition's own insertion at SS, the mean of the shortest and the
# longest clock path that its routed view gives for a rising edge
proc partition_insertion {} {
    global partition_views
    set channel [open $partition_views/stp_engine_SS.lib]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {pin\("clk_core"\).*?KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> time]} {
            error "no $kind clock tree path of clk_core in the SS view"
        }
        lappend times $time
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Mean SS arrival at the top's own register clock pins, in ps
proc register_mean_arrival {} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk_core] {
        set cell [[[$pin instance] cell] name]
        if {[string match fakeram* $cell] || $cell eq "stp_engine"} continue
        lappend values [sta::time_sta_ui [dict get $corners SS]]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_arrival {name {clock clk_core}} {
    set pin [sta::find_pin $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [sta::time_sta_ui [dict get $times $clock SS]]
}

# The tree builder put the partitions on a macro tree with the insertion
# of their views and then delayed the whole register tree by some 140 ps
# of delay buffers to match it, which still left two partitions 80 ps
# early. Their clock pins are therefore taken off the tree and each is
# hung on the register tree node whose arrival, with one buffer beside the
# pin, lines its registers up with the top's mean. The stage delay of the
# buffer and its wire is measured and the choice made again until the
# error is under 10 ps.
proc hang_partitions {clock_net partition_pins} {
    set block [ord::get_db_block]
    set insertion [partition_insertion]
    sta::worst_slack_cmd max
    set mean [register_mean_arrival]
    set target [expr {$mean - $insertion}]

    # Candidate sources: the output nets of buffers on the ungated tree
    set sources {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![ungated_clock_net $net $clock_net]} continue
        lappend sources [list $net [pin_arrival "[$inst getName]/Y"] [$inst getLocation]]
    }

    set k 0
    foreach iterm $partition_pins {
        lassign [$iterm getAvgXY] found x y
        set name [[$iterm getInst] getName]
        set stage 30.0
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_partition_$k]
        set net [odb::dbNet_create $block clknet_partition_$k]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation $x [expr {$y - 2000}]
        $buffer setPlacementStatus PLACED
        set tried {}
        for {set round 0} {$round < 4} {incr round} {
            set best {}
            foreach source $sources {
                lassign $source source_net arrival location
                if {$source_net in $tried} continue
                set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / 1000.0}]
                set error [expr {abs($arrival + $stage - $target) + 0.05 * $distance}]
                if {$best eq "" || $error < [lindex $best 1]} {
                    set best [list $source_net $error $arrival]
                }
            }
            lassign $best source_net error arrival
            lappend tried $source_net
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $source_net
            estimate_parasitics -placement
            sta::worst_slack_cmd max
            set actual [pin_arrival "$name/clk_core"]
            set stage [expr {$actual - $arrival}]
            if {abs($actual - $target) < 10.0} break
        }
        puts [format "cts_partition: %s from %s, pin at %.1f ps for %.1f ps (mean %.1f, insertion %.1f)" \
            $name [$source_net getName] $actual $target $mean $insertion]
        incr k
    }
}

# Mean SS arrival at the register clock pins of one clock, in ps
proc clock_mean_arrival {clock} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] $clock] {
        lappend values [sta::time_sta_ui [dict get $corners SS]]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# clk_reg and clk_core shift in phase, and the chain that the clk_reg
# flops open passes to clk_core. With clk_reg's small tree some 400 ps
# ahead of clk_core's, every clk_reg flop feeding a clk_core flop failed
# hold in shift mode. Buffers at the root of the slower clock's tree
# delay it until its mean lies within one buffer of the other's.
proc delay_clock_root {clock reference} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set lag [expr {[clock_mean_arrival $reference] - [clock_mean_arrival $clock]}]
    set bterm [$block findBTerm $clock]
    set root [$bterm getNet]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set pin_box [$bterm getBBox]
    set x [$pin_box xMin]
    set y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - 2000)}]

    # One buffer is timed first, the chain is sized from its delay, and a
    # last buffer is added while the lag still exceeds half a stage.
    set count 0
    set add 1
    while {$add > 0} {
        for {set k 0} {$k < $add} {incr k} {
            set buffer [odb::dbInst_create $block $master ${clock}_root_delay_$count]
            set net [odb::dbNet_create $block ${clock}_root_delay_net_$count]
            $net setSigType CLOCK
            foreach iterm [$root getITerms] {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr count
        }
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set name [$buffer getName]
        set stage [expr {[pin_arrival $name/Y $clock] - [pin_arrival $name/A $clock]}]
        if {$stage <= 0.0} {
            error "a root buffer of $clock has no delay ($stage ps)"
        }
        set lag [expr {[clock_mean_arrival $reference] - [clock_mean_arrival $clock]}]
        set add [expr {$lag > $stage / 2 ? max(1, int($lag / $stage)) : 0}]
        if {$count + $add > 40} {
            error "$clock would need [expr {$count + $add}] root buffers for $lag ps"
        }
    }
    puts [format "cts_root: %s delayed by %d buffers, %.1f ps from %s's mean" $clock $count $lag $reference]
}

# ----------------------------------------------------------------------
# Port registers behind clock gates
# ----------------------------------------------------------------------

# Registers that take or drive the pixel and AXI ports, which have
# budgets against the clock's mean arrival
proc port_registers {clock} {
    set registers {}
    foreach path_end [find_timing_paths -from [get_ports -filter "direction == input" {pix_* axi_*}] -to [get_clocks $clock] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set instance [[$path_end pin] instance]
        if {$instance ne "NULL"} {
            dict set registers [sta::get_full_name $instance] $instance
        }
    }
    foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports -filter "direction == output" {pix_* axi_*}] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set instance [[[$path_end path] start_path] pin]
        set instance [$instance instance]
        if {$instance ne "NULL"} {
            dict set registers [sta::get_full_name $instance] $instance
        }
    }
    return [dict values $registers]
}

# The clock gate above a register, or NULL on the free tree
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The tree builder balances a gated branch against the free tree only
# coarsely. In the top's run 15 the 128 AXI read data registers behind
# their gate (r_data_clk in u_tile_fetch) arrived 51 ps before the mean
# of all registers at SS, over the 5% port skew limit (47.6 ps). Every
# gate whose port registers arrive more than 15 ps early on average gets
# delay buffers ahead of its clock pin, until their mean lies within half
# a buffer of the registers' mean. Sign-off's mean leaves out the SRAMs
# and the partitions, and so does this one. On a routed database the
# parasitics are not estimated (estimate 0), and the buffers' own short
# nets count as bare pins until the ECO's extraction.
proc align_port_gates {clock {estimate 1}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set early_limit 15.0
    sta::worst_slack_cmd max

    set gates {}
    foreach register [port_registers $clock] {
        set inst [sta::sta_to_db_inst $register]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set gate [clock_gate_of $clock_pin]
        if {$gate ne "NULL"} {
            dict lappend gates [$gate getName] [sta::get_full_name $register]
        }
    }

    set count 0
    dict for {gate_name members} $gates {
        set gate [$block findInst $gate_name]
        set pins {}
        foreach register_pin [sta::all_registers -clock_pins] {
            if {[clock_gate_of [sta::sta_to_db_pin $register_pin]] eq $gate} {
                lappend pins [sta::get_full_name $register_pin]
            }
        }
        set lag [expr {[port_mean_arrival $clock] - [pins_mean_arrival $pins $clock]}]
        if {$lag <= $early_limit} {
            puts [format "cts_port_gate: %s, %d port registers, %.1f ps early, left" $gate_name [llength $members] $lag]
            continue
        }
        set gate_clock [$gate findITerm CLK]
        set source [$gate_clock getNet]
        lassign [$gate getLocation] x y
        set added 0
        set add 1
        while {$add > 0} {
            for {set k 0} {$k < $add} {incr k} {
                set buffer [odb::dbInst_create $block $master ${clock}_gate_delay_$count]
                set net [odb::dbNet_create $block ${clock}_gate_delay_net_$count]
                $net setSigType CLOCK
                $gate_clock disconnect
                [$buffer findITerm A] connect $source
                [$buffer findITerm Y] connect $net
                $gate_clock connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set source $net
                incr count
                incr added
            }
            if {$estimate} {
                estimate_parasitics -placement
            }
            sta::worst_slack_cmd max
            set name [$buffer getName]
            set stage [expr {[pin_arrival $name/Y $clock] - [pin_arrival $name/A $clock]}]
            if {$stage <= 0.0} {
                error "a delay buffer of $gate_name has no delay ($stage ps)"
            }
            set lag [expr {[port_mean_arrival $clock] - [pins_mean_arrival $pins $clock]}]
            set add [expr {$lag > $stage / 2 ? max(1, int($lag / $stage)) : 0}]
            if {$added + $add > 12} {
                error "$gate_name would need [expr {$added + $add}] delay buffers for $lag ps"
            }
        }
        puts [format "cts_port_gate: %s, %d port registers, delayed by %d buffers, %.1f ps from the mean" \
            $gate_name [llength $members] $added $lag]
    }
}

# Mean SS arrival at the register clock pins, SRAMs and partitions left
# out, in ps
proc port_mean_arrival {clock} {
    set values {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        lappend values [sta::time_sta_ui [dict get $corners SS]]
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pins_mean_arrival {names clock} {
    set values [lmap name $names {pin_arrival $name $clock}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ----------------------------------------------------------------------
# Partition arcs for hold
# ----------------------------------------------------------------------

# The partition's views are written with its own derates, so each
# clock-to-output arc holds the late (1.05) delay, and the top's early
# derate of 0.95 leaves it 10% later than the partition's early delay.
# Flat timing of run 15 read hold at top registers fed by partition
# outputs 13 ps worse than sign-off did (u_dispatcher/target[0] at FF,
# -3.7 ps against +9.5 ps). The repair stages therefore take those arcs
# early at 0.95/1.05 of the view. Sign-off and the reports keep the SDC.
proc set_partition_hold_derate {} {
    global level
    if {$level ne "stp_top"} {
        return
    }
    set partitions [get_cells -filter "ref_name == stp_engine" *]
    if {[llength $partitions] != 4} {
        error "found [llength $partitions] partitions, expected 4"
    }
    set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay $partitions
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
