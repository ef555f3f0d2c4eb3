# ----------------------------------------------------------------------
# stp_engine_func.sdc    Functional mode of the cascade engine
# ----------------------------------------------------------------------

# Clock
set core_period 952
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Scan enable
# The flow's own sessions set scan_free and leave scan_en open, so that
# placement and repair see the shift paths as well.
if {![info exists ::scan_free]} {
    # Functional mode: scan multiplexers select the functional data
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only between shift and capture, at the tester's 10 ns
    # pace, so in the flow its tree gets ten cycles, as in shift mode, into
    # either clock domain.
    set_max_delay [expr {10 * $core_period}] -from [get_ports scan_en]
}
