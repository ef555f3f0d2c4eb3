# ----------------------------------------------------------------------
# eco_edits.tcl    Timing repair on the top's routed parasitics
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
