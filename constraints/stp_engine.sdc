# ----------------------------------------------------------------------
# stp_engine.sdc    Clock, ports and derates of the cascade engine
# ----------------------------------------------------------------------

# Units are ps and fF. This file is read after the mode's own file, which
# sets core_period, creates the clock and holds scan_en.

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x64 has only a typical view, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Bank read return
# bank_rsp_* and bank_credit come from the top's crossbar and grant
# registers and cross the top on a wire before the engine's return flop,
# so 60% of the cycle is spent outside the partition.
set bank_inputs [get_ports {bank_credit bank_rsp_*}]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $bank_inputs
set_input_delay {*}$core -min 0 $bank_inputs

# Bank requests
# bank_req_* leave from flops. The top spends the rest of the cycle on the
# wire and the per-bank word addresses ahead of its queue head register.
set bank_outputs [get_ports bank_req_*]
set_output_delay {*}$core -max [expr {0.65 * $core_period}] $bank_outputs
set_output_delay {*}$core -min 0 $bank_outputs

# Dispatcher, classifier load and reset
set group_inputs [get_ports {grp_valid grp_half grp_row* grp_col* grp_mask* feat_wr_* rst_n}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $group_inputs
set_input_delay {*}$core -min 0 $group_inputs

set group_outputs [get_ports {grp_ready done_* hit_mask* perf_*}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $group_outputs
set_output_delay {*}$core -min 0 $group_outputs

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
