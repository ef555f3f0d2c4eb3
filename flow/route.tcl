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
# The thread count comes from the session's -threads.
set violations $build/reports/route_drc.rpt
file mkdir [file dirname $violations]
detailed_route \
    -output_drc $violations \
    -drc_report_iter_step 10 \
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
if {$count > 0} {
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
