# ----------------------------------------------------------------------
# stp_top_shift.sdc    Scan shift mode of the top level
# ----------------------------------------------------------------------

# Clocks
# Both clocks come from the tester in phase while the chains shift, so
# they are timed together and a chain may pass from one to the other.
set core_period 10000
set reg_period  10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

# Scan enable
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
