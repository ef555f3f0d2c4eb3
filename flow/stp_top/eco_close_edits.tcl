# ----------------------------------------------------------------------
# eco_close_edits.tcl    Last repair of the top, on the hold ECO's
#                        extracted route
# ----------------------------------------------------------------------

# The closing ECO reads the hold ECO's routed database and its SPEF. It
# repairs what that ECO's own report could not see: port paths timed
# against the extracted clock tree, and slew on nets that the first ECO
# routed again.

# ----------------------------------------------------------------------
# Port budgets from the extracted tree
# ----------------------------------------------------------------------

# The SDC counts every pixel and AXI port budget from the registers' mean
# clock arrival, which is measured when the SDC is read. eco.tcl and
# eco_route.tcl read it before the SPEF, so their port budgets counted
# from the tree without its extracted wires: in run 19 the mean at SS was
# 383.6 ps there and 397.7 ps with the SPEF, and the hold ECO's report
# read +9.0 ps at u_pixel_input.pin_luma[8] where the final stage and
# sign-off read -5.0 ps and -3.9 ps. This file is sourced after the SPEF
# is read, so the constraints are read again here, and every repair below
# counts from the extracted tree. The partitions' hold derate is set again
# after them.
read_tree_constraints
set_partition_hold_derate

# The procedures of the first ECO's slew repair. Its clock edits are not
# made again: no clock pin is over their limit after the first ECO.
source [file join [file dirname [info script]] eco_edits.tcl]
rename eco_clock_edits {}
rename eco_data_edits {}

# ----------------------------------------------------------------------
# Data nets of many sinks over the slew target
# ----------------------------------------------------------------------

# The first ECO resized the driver of u_mask_datapath/net15992 (119 sinks)
# from BUFx10 to BUFx12 with the net at 0.99 of the slew target, and
# routed the net again, since its driver had changed. On its new wire 30
# pins were over 320 ps at SS (352 ps at the worst), all at the far end
# of a 19 um spread. A resize is judged on the wire that the route then
# replaces, so a net of many sinks over the target is split instead, as
# the first ECO does for clock nets: the sinks over the target go to a
# copy of the driver, with the same inputs, at their centre, and the
# others stay on the driver. The net that keeps the driver loses its
# wires too, since they reach the pins that left it, and both nets are
# routed again.
set split_min_sinks 16

proc split_slow_data_nets {target min_sinks} {
    set block [ord::get_db_block]
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[pin_slew $pin] <= $target} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    set count 0
    dict for {name _} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        set driver NULL
        set over {}
        set rest {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {[pin_slew [sta::find_pin [$iterm getName]]] > $target} {
                lappend over $iterm
            } else {
                lappend rest $iterm
            }
        }
        if {$driver eq "NULL" || [llength $over] + [llength $rest] < $min_sinks || [llength $rest] == 0} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            puts "eco_split: $name over target, driver [$inst getName] ([$master getName]) is not a buffer, left"
            continue
        }
        set copy [odb::dbInst_create $block $master eco_split_$count]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set output [odb::dbNet_create $block eco_split_net_$count]
        [$copy findITerm [[$driver getMTerm] getName]] connect $output
        foreach iterm $over {
            $iterm disconnect
            $iterm connect $output
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lassign [centre_of $over] x y
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        puts [format "eco_split: %s (%s, %d sinks) copied as eco_split_%d for the %d sinks over %.0f ps" \
            $name [$master getName] [expr {[llength $over] + [llength $rest]}] $count [llength $over] $target]
        incr count
    }
    puts "eco_split: $count nets split"
}

# ----------------------------------------------------------------------
# Crossing hold with both clocks in phase at their pins
# ----------------------------------------------------------------------

# The SDC drives every input, the clock pins included, from
# BUFx2_ASAP7_75t_L. That cell's delay grows with the pin's load, so in
# the SDC's model clk_core (two root buffers on its pin) reaches its pin
# 16.1 ps after clk_reg (one buffer) at FF and 33.8 ps after it at SS on
# the final database of run 20's first closing ECO. In shift mode both
# clocks come from the tester in phase at the block's pins (Integration
# Notes, section 6.3), and the shift paths from clk_core flops into
# clk_reg flops lose that difference: the hand-off's timing models, which
# leave the clock pins
# undriven, read hold at FF of -4.3 ps at u_register_cdc.reg_rdata[19],
# where sign-off read +11.2 ps. Each crossing from a clock whose pin
# comes later to one whose pin comes earlier therefore gets a minimum
# delay of the greatest difference over both corners in this session
# only, and hold is repaired again with the flow's margin. Sign-off keeps
# the SDC, and the hand-off's models time the result with the pins in
# phase.

# Clock arrival at a clock pin's first sinks: the driving cell's delay
# and the pin's wire, in ps
proc clock_pin_delay {clock corner} {
    sta::worst_slack_cmd max
    set least ""
    foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction==input"] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times $clock $corner]} {
            error "no arrival of $clock at [get_full_name $pin] at $corner"
        }
        set time [sta::time_sta_ui [dict get $times $clock $corner]]
        if {$least eq "" || $time < $least} {
            set least $time
        }
    }
    if {$least eq ""} {
        error "the pin of $clock has no sinks"
    }
    return $least
}

proc repair_crossing_hold {clocks} {
    global hold_margin
    set set 0
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} continue
            set difference 0.0
            foreach corner {SS FF} {
                set difference [expr {max($difference,
                    [clock_pin_delay $launch $corner] - [clock_pin_delay $capture $corner])}]
            }
            if {$difference <= 0.0} continue
            set_min_delay $difference -from [get_clocks $launch] -to [get_clocks $capture]
            puts [format "eco_crossing: %s to %s, minimum delay %.1f ps" $launch $capture $difference]
            incr set
        }
    }
    if {$set > 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# The split first, then the first ECO's slew repair, then setup and hold
# with the flow's margins on the extracted port budgets, then the
# crossings' hold with the clock pins in phase.
proc eco_data_edits {} {
    global setup_margin hold_margin slew_target_share library_slew_limit split_min_sinks
    split_slow_data_nets [expr {$slew_target_share * $library_slew_limit}] $split_min_sinks
    eco_slew_edits
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_crossing_hold {clk_core clk_reg}
}
