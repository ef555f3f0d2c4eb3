# ----------------------------------------------------------------------
# extract.tcl    Parasitics of the routed database
# ----------------------------------------------------------------------

# The routed ECO reads these parasitics instead of extracting in its own
# session, because extraction drops the router's patches from the
# database before the router sees them again. This session saves nothing.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
load_corners route

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/route.spef.part
file rename -force $build/route.spef.part $build/route.spef

foreach corner {SS FF} {
    read_spef -corner $corner $build/route.spef
}
read_tree_constraints
report_clock_arrivals route_extracted
report_corners route_extracted
