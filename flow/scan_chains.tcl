# ----------------------------------------------------------------------
# scan_chains.tcl    Scan chains stitched by the flops' placed locations
# ----------------------------------------------------------------------

# Units
# The two stages of a synchronizer form one unit, first stage first, so
# that the first stage feeds only the second and never ends a chain.
proc scan_units {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }

    set units {}
    dict for {name flop} $flops {
        set first  [string map {sync_stage2 sync_stage1} $name]
        set second [string map {sync_stage1 sync_stage2} $name]
        if {$first ne $name && [dict exists $flops $first]} continue
        if {$second ne $name && [dict exists $flops $second]} {
            lappend units [list $flop [dict get $flops $second]]
        } else {
            lappend units [list $flop]
        }
    }
    return $units
}

proc unit_place {unit} {
    return [[lindex $unit 0] getLocation]
}

# Cut the units, in order of x, into count strips of equal flop counts,
# or of the counts in shares
proc cut_strips {units count shares} {
    if {![llength $shares]} {
        set flops 0
        foreach entry $units {
            incr flops [llength [lindex $entry 1]]
        }
        set shares [lrepeat $count [expr {double($flops) / $count}]]
    }
    set strips {}
    set strip {}
    set filled 0
    set bound [lindex $shares 0]
    foreach entry $units {
        lappend strip [lindex $entry 1]
        incr filled [llength [lindex $entry 1]]
        if {$filled >= $bound && [llength $strips] < $count - 1} {
            lappend strips $strip
            set strip {}
            set bound [expr {$bound + [lindex $shares [llength $strips]]}]
        }
    }
    lappend strips $strip
    return $strips
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# An output port is moved to the net that drives it from now on. A tie
# cell that drove only such ports is removed with its net.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Chains
# The flops are cut into as many vertical strips as there are chains, with
# equal counts. A chain climbs the west half of its strip and comes back
# down the east half, so both ends lie near the south edge. Where through
# names a partition and its chain for chain k, that chain is spliced in at
# the turn. The flops in tail (those of a second clock) close the chain
# whose strip lies nearest them, so that each chain changes clock domain at
# most once, from the main clock to the other.
proc stitch_chains {count {through {}} {tail {}}} {
    set block [ord::get_db_block]
    set units {}
    set last {}
    foreach unit [scan_units] {
        set entry [list [lindex [unit_place $unit] 0] $unit]
        if {[lindex $unit 0] in $tail} {
            lappend last $entry
        } else {
            lappend units $entry
        }
    }
    set units [lsort -integer -index 0 $units]

    set strips [cut_strips $units $count {}]
    set closing -1
    set shares {}
    if {[llength $last]} {
        set centre [expr {[tcl::mathop::+ {*}[lmap entry $last {lindex $entry 0}]] / [llength $last]}]
        set nearest {}
        for {set k 0} {$k < $count} {incr k} {
            set xs [lsort -integer [lmap unit [lindex $strips $k] {lindex [unit_place $unit] 0}]]
            lappend nearest [list [expr {abs([lindex $xs [expr {[llength $xs] / 2}]] - $centre)}] $k]
        }
        set closing [lindex [lsort -integer -index 0 $nearest] 0 1]

        # The closing chain takes fewer of the main flops, so that all
        # chains keep about the same length.
        set total 0
        foreach entry [concat $units $last] {
            incr total [llength [lindex $entry 1]]
        }
        set extra 0
        foreach entry $last {
            incr extra [llength [lindex $entry 1]]
        }
        for {set k 0} {$k < $count} {incr k} {
            lappend shares [expr {double($total) / $count - ($k == $closing ? $extra : 0)}]
        }
        set strips [cut_strips $units $count $shares]
    }

    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lindex $strips $k]
        set placed [lmap unit $strip {concat [unit_place $unit] [list $unit]}]
        set middle [lindex [lsort -integer -index 0 $placed] [expr {[llength $placed] / 2}] 0]
        set rising  [lsort -integer -index 1 [lmap entry $placed {if {[lindex $entry 0] < $middle} {set entry} else continue}]]
        set falling [lsort -integer -decreasing -index 1 [lmap entry $placed {if {[lindex $entry 0] >= $middle} {set entry} else continue}]]

        set closed {}
        if {$k == $closing} {
            set closed [lsort -integer -decreasing -index 1 [lmap entry $last {concat [unit_place [lindex $entry 1]] [list [lindex $entry 1]]}]]
        }

        set net [port_net "scan_in\[$k\]"]
        set length 0
        foreach half [list $rising $falling $closed] turn {1 0 0} {
            foreach entry $half {
                foreach flop [lindex $entry 2] {
                    join_pin $flop SI $net
                    set net [[$flop findITerm QN] getNet]
                    incr length
                }
            }
            if {$turn && [llength $through]} {
                lassign [lindex $through $k] partition chain
                set inst [$block findInst $partition]
                join_pin $inst "scan_in\[$chain\]" $net
                set net [odb::dbNet_create $block "scan_chain${k}_return"]
                join_pin $inst "scan_out\[$chain\]" $net
            }
        }
        drive_port "scan_out\[$k\]" $net
        lappend lengths $length
    }
    puts "scan: $count chains of [join $lengths {, }] flops"
}
