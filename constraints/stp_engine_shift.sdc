# ----------------------------------------------------------------------
# stp_engine_shift.sdc    Scan shift mode of the cascade engine
# ----------------------------------------------------------------------

# Clock
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Scan enable
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
