# ----------------------------------------------------------------------
# eco_edits.tcl    Repair on the top's routed parasitics
# ----------------------------------------------------------------------

# Slew and capacitance first, since a slow edge on a long wire was the
# worst setup path of the first routed top (413 ps at the D pin of
# s6_index[3]), then setup, then hold, which the routed clock tree made
# up to 42 ps worse at FF than the global route's estimate. Setup repair
# keeps its last gasp here: without it the top's first ECO on its own
# route stopped at -6.6 ps at s6_index[4].
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
