# ----------------------------------------------------------------------
# eco_edits.tcl    Repair on the top's routed parasitics
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock sinks over the slew limit
# ----------------------------------------------------------------------

# On the clean route a few register and clock-gate clock pins saw up to
# 97.5 ps of slew at TT against 60 ps: the leaf buffer of one crossbar's
# response clock sits 70 to 90 um west of its 16 sinks, and some
# branch buffers of the register tree drive a far register directly.
# Slew at these pins is set by the wire, so it is about the same at every
# corner (102.1 ps at SS, 97.5 ps at TT at the worst pin). Where a
# register, clock gate or macro clock pin of a clock net sees more than
# clock_sink_slew at SS, a copy of the net's driver, with the same
# inputs, is placed at the centre of those pins and drives them; the
# other sinks stay on the driver and its routed net, whose SPEF keeps
# the wire to the pins that left it, as an excess. Where every sink is
# over, the driver itself moves to their centre. Each sink thus keeps its
# number of clock stages. A first version replaced the driver by two
# copies on new nets: with no SPEF on those nets the timer took their
# wires as bare pins, and setup at s6_index[4], whose clock passes such
# a net, read -68.8 ps against -28.2 ps before repair.
set clock_sink_slew 55.0
proc clock_sink_pin {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    # Buffers and inverters of the tree are not clock sinks
    return [expr {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]}]
}
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set n [llength $iterms]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}
proc copy_driver {driver name sinks location} {
    set block [ord::get_db_block]
    set inst [$driver getInst]
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    lassign $location x y
    set master [$inst getMaster]
    $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    return $copy
}
proc split_slow_clock_nets {limit} {
    set block [ord::get_db_block]
    set split {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
        set over {}
        set rest {}
        set worst 0.0
        foreach iterm $sinks {
            set slew 0.0
            if {[clock_sink_pin $iterm]} {
                set pin [sta::find_pin [$iterm getName]]
                if {$pin eq "NULL" || $pin eq ""} {
                    error "clock sink [$iterm getName] is not found by the timer"
                }
                set slew [get_property $pin slew_max]
            }
            if {$slew > $limit} {
                lappend over $iterm
                set worst [expr {max($worst, $slew)}]
            } else {
                lappend rest $iterm
            }
        }
        if {[llength $over]} {
            lappend split [list $net $driver $over $rest $worst]
        }
    }
    set pins 0
    set copies 0
    set moved 0
    foreach item $split {
        lassign $item net driver over rest worst
        set inst [$driver getInst]
        incr pins [llength $over]
        if {[llength $rest] == 0} {
            lassign [centre_of $over] x y
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
            puts [format "clock_slew: %s moved to the centre of its %d sinks (%.1f ps at SS)" \
                [$inst getName] [llength $over] $worst]
            continue
        }
        copy_driver $driver clock_slew_split_$copies $over [centre_of $over]
        puts [format "clock_slew: %s copied as clock_slew_split_%d for %d of its %d sinks (%.1f ps at SS)" \
            [$inst getName] $copies [llength $over] [expr {[llength $over] + [llength $rest]}] $worst]
        incr copies
    }
    puts "clock_slew: $pins sinks over $limit ps at SS; $copies drivers copied, $moved moved"
}
proc eco_clock_edits {} {
    global clock_sink_slew
    split_slow_clock_nets $clock_sink_slew
    align_port_gates clk_core 0
}

# ----------------------------------------------------------------------
# Slew on the extracted route
# ----------------------------------------------------------------------

# The resizer finds slew misses by the extracted parasitics but repairs
# them by its own wire estimate, which reads most long routed nets under
# the limit. On the first routed top it found 50 misses on the ECO's
# database and resized one cell, and sign-off then found 61 pins over
# 0.32 ns at SS, 58 of them on nets that the ECO had not touched. So the
# driver of each net over the target is resized here, to the smallest
# cell of its kind and threshold flavour that brings every pin of the net
# under the target by the extracted parasitics, or else to the one that
# comes closest. The target is 90% of the library's 320 ps, for the wires
# that the ECO routes again. A partition input that is then over 90% of
# the view's own input limit gets a buffer by the pin, where its net is
# within the target.
set slew_target_share 0.9
set library_slew_limit 320.0
set pin_buffer_cell BUFx2_ASAP7_75t_R

proc partition_input_limit {} {
    global partition_views
    set channel [open $partition_views/stp_engine_SS.lib]
    set text [read $channel]
    close $channel
    if {![regexp {max_transition : ([0-9.]+);} $text -> limit]} {
        error "the partition's SS view has no input slew limit"
    }
    return $limit
}

# The SRAM macros are blocks too, and their pins keep the library's limit.
# A first version took them in and put 246 buffers on SRAM inputs, which
# made setup -44.3 ps at the address pins of the banks.
proc partition_input_pins {} {
    set pins {}
    foreach inst [get_cells *] {
        if {[get_property $inst ref_name] ne "stp_engine"} continue
        foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
            if {[sta::is_clock $pin]} continue
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" || $slew < -1e6 || $slew > 1e6 ? 0.0 : $slew}]
}

# Worst ratio of slew to target over the pins of a net
proc net_slew_ratio {net targets} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : [dict get $targets default]}]
        set worst [expr {max($worst, [pin_slew $pin] / $target)}]
    }
    return $worst
}

# Cells of the same kind and flavour, weakest first
proc stronger_cells {lib_cell} {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Z0-9]+?)x([0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $name -> kind size flavour]} {
        return {}
    }
    set area [get_property $lib_cell area]
    set cells {}
    foreach cell [get_lib_cells */${kind}x*$flavour] {
        set other [get_name $cell]
        if {![regexp "^${kind}x\[0-9\]+f?$flavour\$" $other]} continue
        if {[dict exists $cells $other]} continue
        set other_area [get_property $cell area]
        if {$other_area > $area} {
            dict set cells $other $other_area
        }
    }
    return [lsort -real -stride 2 -index 1 $cells]
}

proc resize_slow_drivers {targets} {
    # Nets over target
    set nets {}
    set pins [get_pins -hierarchical *]
    foreach pin $pins {
        set name [get_full_name $pin]
        set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : [dict get $targets default]}]
        if {[pin_slew $pin] > $target} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] $net
            }
        }
    }

    # Drivers
    set resized 0
    set left {}
    dict for {net_name net} $nets {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        set inst [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
        if {$inst eq "" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $inst ref_name]]
                || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            lappend left $net_name
            continue
        }
        set original [get_property $inst ref_name]
        set inputs [get_pins -of_objects $inst -filter "direction==input"]
        set best $original
        set best_ratio [net_slew_ratio $net $targets]
        foreach {candidate area} [stronger_cells [lindex [get_lib_cells */$original] 0]] {
            replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
            set ratio [net_slew_ratio $net $targets]
            set input_ratio 0.0
            foreach pin $inputs {
                set input_ratio [expr {max($input_ratio, [net_slew_ratio [get_nets -of_objects $pin] $targets])}]
            }
            if {$input_ratio <= 1.0 && $ratio < $best_ratio} {
                set best $candidate
                set best_ratio $ratio
            }
            if {$best_ratio <= 1.0} break
        }
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
        if {$best ne $original} {
            incr resized
            puts [format "eco_slew: %s %s to %s, net %s at %.2f of target" \
                [get_full_name $inst] $original $best $net_name $best_ratio]
        }
        if {$best_ratio > 1.0} {
            lappend left $net_name
        }
    }
    puts "eco_slew: [dict size $nets] nets over target, $resized drivers resized, [llength $left] still over"
    return $left
}

# A buffer by each partition input over its target
proc buffer_partition_inputs {pin_target net_target buffer_cell setup_room} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set count 0
    set left 0
    foreach pin [partition_input_pins] {
        set slew [pin_slew $pin]
        if {$slew <= $pin_target} continue
        if {$slew > $net_target} {
            puts [format "eco_slew: %s at %.1f ps, over the net target" [get_full_name $pin] $slew]
            incr left
            continue
        }

        # A buffer costs about 25 ps at SS, which a path with less setup
        # slack than that cannot give.
        if {[get_property $pin slack_max] < $setup_room} {
            puts [format "eco_slew: %s at %.1f ps, %.1f ps setup slack, left" [get_full_name $pin] $slew \
                [get_property $pin slack_max]]
            incr left
            continue
        }
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -load_pins $pin \
            -location [list $x $y] -buffer_name eco_pin_buffer_$count -net_name eco_pin_net_$count
        puts [format "eco_slew: %s at %.1f ps, buffered" [get_full_name $pin] $slew]
        incr count
    }
    puts "eco_slew: $count partition inputs buffered, $left left over target"
}

proc eco_slew_edits {} {
    global slew_target_share library_slew_limit pin_buffer_cell
    set net_target [expr {$slew_target_share * $library_slew_limit}]
    resize_slow_drivers [dict create default $net_target]
    buffer_partition_inputs [expr {$slew_target_share * [partition_input_limit]}] $net_target $pin_buffer_cell 40.0
}

# ----------------------------------------------------------------------
# Data paths
# ----------------------------------------------------------------------

# Slew and capacitance first, since a slow edge on a long wire was the
# worst setup path of the first routed top (413 ps at the D pin of
# s6_index[3]), then setup, then hold, which the routed clock tree made
# up to 42 ps worse at FF than the global route's estimate. Setup repair
# keeps its last gasp here: without it the top's first ECO on its own
# route stopped at -6.6 ps at s6_index[4].
#
# The worst setup path of the clean route (s5_cr[5] to s6_index[4],
# -28.2 ps at SS) ends in 370 um of wire from the mask datapath's logic
# in the east to the flop by the weight lookup in the west, 200 um of it
# one segment that took 156 ps. Design repair with a 150 um wire limit
# was tried: on placement estimates it made that path -86.7 ps (304
# buffers on 262 nets; the cause was not traced), and it is not used.
proc eco_data_edits {} {
    global setup_margin hold_margin
    eco_slew_edits
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
