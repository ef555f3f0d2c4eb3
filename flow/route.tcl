# ----------------------------------------------------------------------
# route.tcl    Detailed route and antenna check
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
load_corners grt
set_backend_routing_layers
if {![grt::have_routes]} {
    error "grt.odb holds no global route"
}

# Detailed route
# The thread count comes from the session's -threads. ROUTE_PASSES caps
# the router's passes for a first run that must reach sign-off in time. A
# capped run saves its database with the violations left, and sign-off
# lists them; an uncapped run stops on any violation.
set violations $build/reports/route_drc.rpt
file mkdir [file dirname $violations]
set capped [info exists ::env(ROUTE_PASSES)]
set passes [expr {$capped ? $::env(ROUTE_PASSES) : 64}]
detailed_route \
    -output_drc $violations \
    -drc_report_iter_step 10 \
    -droute_end_iter $passes \
    -verbose 1

# Router violations
# The report holds one block per marker, each opened by its rule's name.
set count 0
if {[file exists $violations]} {
    set channel [open $violations]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
}
puts "route: $count router violations"
if {$count > 0 && !$capped} {
    error "detailed routing left $count violations"
}

# Antennas
# ASAP7's technology LEF has no antenna rules, so this finds nothing
# there, and it is run so that a kit with rules is checked as well.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

report_design_area
save_stage route
