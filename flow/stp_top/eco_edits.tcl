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
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
