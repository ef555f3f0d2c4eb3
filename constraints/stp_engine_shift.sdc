# ----------------------------------------------------------------------
# stp_engine_shift.sdc    Scan shift mode of the cascade engine
# ----------------------------------------------------------------------

# Clock
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]

# Scan enable
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Clock gates
# scan_en also reaches the SE pin of every clock gate (ICGx1_ASAP7_75t_R,
# through stp_clock_gate), which opens the gate in shift mode. The kit's
# Liberty gives the gate's clock arc the condition (ENA) + (!ENA * SE), and
# OpenSTA passes no clock edge through a gate whose SE is held at 1 by case
# analysis, which would leave every register behind a gate without a clock
# and its shift paths untimed. The gates' SE pins are held at 0 instead:
# the gate is open either way while the chains shift, so the clock paths
# are the same, and only the gating check on ENA is added. STA reports the
# held pins as differing from the 1 that scan_en propagates (Warning 1521).
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
