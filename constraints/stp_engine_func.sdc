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
}
