# ----------------------------------------------------------------------
# handoff.tcl    Hand-off views of one level, mode and corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set corner  $::env(CORNER)
set mode    $::env(MODE)
set handoff $::env(HANDOFF)
file mkdir $handoff

read_db $build/final.odb
read_libraries $corner
set_upper_layer_rc
read_spef $build/final.spef

# Clock port driver
# As for the partition's routed views, the constraints are read with
# set_driving_cell applied to every input but the clock sources, because
# write_timing_model would count that cell into every arc while the chip
# drives the clock from its own tree.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}

# The functional model is read as the flow's sessions read it, with
# scan_en free, which makes the partition's model the view that the top
# is built with. The shift model holds the shift-mode arcs, among them
# the scan inputs' setup, which the functional constraints drop at the top.
if {$mode eq "func"} {
    read_tree_constraints
} else {
    set ::clock_tree_built 1
    read_sdc $root/constraints/${level}_shift.sdc
    read_sdc $root/constraints/$level.sdc
    source $kit/setRC.tcl
    set_clock_wire_rc
}
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
    check_constraints
} else {
    # scan_en propagates 1 to the gates' held SE pins, which check_setup
    # reports for every gate (STA-1521). Any other finding stops the
    # session.
    sta::redirect_string_begin
    check_setup -verbose
    set findings [lsearch -all -inline -not -regexp [split [sta::redirect_string_end] "\n"] {STA-1521|^\s*$}]
    if {[llength $findings]} {
        puts [join $findings "\n"]
        error "check_setup finds the shift constraints of $level incomplete"
    }
}

# Timing model
set model [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $level $handoff/$model.lib
set label handoff_${mode}_[string tolower $corner]
report_clock_arrivals $label
puts [format "%s: setup %.1f ps, hold %.1f ps" $label [sta::worst_slack -max] [sta::worst_slack -min]]

# Insertion delay
# Counted as the port budgets count it, over the registers' clock pins
# with every macro and partition left out
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values {}
    dict for {pin corners} $pins {
        dict for {name time} $corners {
            lappend values [sta::time_sta_ui $time]
        }
    }
    set values [lsort -real $values]
    puts [format "%s: %s insertion mean %.1f ps, min %.1f, max %.1f, %d registers" $label $clock \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] \
        [llength $values]]
}

# Abstract and netlists
# Written once, in the slow corner's session. Physical-only cells are the
# masters without a signal pin (fill, decap, taps and end caps). The
# logical netlist drops them and the supply pins, and the physical one
# keeps every instance with its supply pins, as LVS needs it.
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef

    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
    set physical {}
    dict for {name master} $masters {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical $name
        }
    }
    write_verilog -remove_cells $physical $handoff/$level.v
    write_verilog -include_pwr_gnd $handoff/${level}_pg.v
    puts [format "%s: %d physical-only masters left out of %s.v: %s" $label [llength $physical] $level \
        [lsort $physical]]
}
