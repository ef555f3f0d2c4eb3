# ----------------------------------------------------------------------
# stp_top.sdc    Clocks, ports, resets and derates of the top level
# ----------------------------------------------------------------------

# Units are ps and fF. This file is read after the mode's own file, which
# sets the periods, creates the clocks and holds scan_en.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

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
# Resets
# ----------------------------------------------------------------------

# The reset pins are asynchronous. Each takes a zero input delay on the
# clock of its synchronizer only so that check_setup sees the pin
# constrained, and the bounds below replace the single-cycle check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg  [get_ports rst_reg_n]

# rst_core_n reaches the first stage of the domain's two-flop synchronizer,
# which retimes assertion and release alike, and the asynchronous clear of
# both flops of the AXI read port's synchronizer (u_axi_reset), which
# retimes only the release. Every path from the pin is bounded by one
# period of clk_core: into the first stage; into the clears, whose release
# the second flop retimes; and through the clears and the axi_arvalid
# flop's own clear to the axi_arvalid port, where the port's output delay
# is taken from the bound, so that axi_arvalid is low at every clk_core
# edge that comes one period or more after the pin falls (Interface,
# section 3.1).
set_max_delay $core_period -from [get_ports rst_core_n] -ignore_clock_latency

# No hold check on an asynchronous pin, which the synchronizer absorbs
set_false_path -hold -from [get_ports rst_core_n]

# rst_reg_n likewise, into the clk_reg synchronizer
set_max_delay $reg_period -from [get_ports rst_reg_n] -ignore_clock_latency

# No hold check on an asynchronous pin, as above
set_false_path -hold -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------
# Pixel and AXI ports on clk_core
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# Pixel port
# The color pipeline drives and samples it through unregistered logic.
set pixel_inputs  [get_ports pix_in_*]
set pixel_outputs [get_ports pix_out_*]
set_input_delay  {*}$core -max 620 $pixel_inputs
set_input_delay  {*}$core -min 0   $pixel_inputs
set_output_delay {*}$core -max 620 $pixel_outputs
set_output_delay {*}$core -min 0   $pixel_outputs

# AXI read port
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid*}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arlen* axi_arid* axi_rready}]
set_input_delay  {*}$core -max 430 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 430 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# Scan
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$core -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay  {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# ----------------------------------------------------------------------
# Register port on clk_reg
# ----------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_wr reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$reg -max 2500 $register_inputs
set_input_delay  {*}$reg -min 0    $register_inputs
set_output_delay {*}$reg -max 2500 $register_outputs
set_output_delay {*}$reg -min 0    $register_outputs
