# ----------------------------------------------------------------------
# stp_top_func.sdc    Functional mode of the top level
# ----------------------------------------------------------------------

# Clocks
set core_period 952
set reg_period  5000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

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

# Whether a scan input reaches a data pin of a register of the clock,
# through buffers and inverters only (the chains' input buffering)
proc stp_scan_inputs_reach {clock} {
    set targets {}
    foreach pin [all_registers -clock $clock -data_pins] {
        dict set targets [get_full_name $pin] 1
    }
    set nets [get_nets -quiet scan_in*]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            if {[dict exists $targets [get_full_name $pin]]} {
                return 1
            }
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    lappend next {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Scan inputs
# With scan_en low no flop takes its SI pin, so the scan inputs start no
# functional path into clk_core flops. Their input delay is given against
# clk_core, so the path from scan_in[9] to the clk_reg flops that open
# chain 9 is a crossing of the clocks: a false path would leave it
# unbounded, and it is bounded instead at ten clk_core cycles, the pace
# at which the tester may change a scan input between shift and capture,
# as for scan_en. Its hold check is cut by the crossing rule below. The
# flow's own sessions drop only the setup check of the scan inputs and
# keep hold, which shift mode times.
if {![info exists ::scan_free]} {
    set_false_path -from [get_ports scan_in*] -to [get_clocks clk_core]
    # Scan input of chain 9 into the clk_reg flops that open the chain:
    # static in functional mode, bounded as a crossing. The chains are
    # stitched after placement, so the synthesized netlist has no such
    # path, and the bound is set only where a scan input reaches a
    # clk_reg register.
    set scan_into_reg [stp_scan_inputs_reach clk_reg]
    if {$scan_into_reg} {
        set_max_delay [expr {10 * $core_period}] -from [get_ports scan_in*] -to [get_clocks clk_reg] -ignore_clock_latency
    }
} else {
    set_false_path -setup -from [get_ports scan_in*]
}

# ----------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------

# clk_reg and clk_core are asynchronous. Every path between them ends on
# the first stage of a two-flop synchronizer, or is held data whose load
# waits for a synchronized level. One clk_core period keeps held data
# ahead of that level with a cycle to spare, and still bounds each path.
set_max_delay $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core] -ignore_clock_latency

# Hold cannot be met between unrelated edges. The synchronizers and the
# held-data protocol make it unnecessary. The flow's own sessions keep
# it, because shift mode times these paths with both clocks in phase:
# without it the routed top missed shift hold by 19.8 ps at FF at the
# first stage of the request synchronizer.
if {![info exists ::scan_free]} {
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
}

# Return levels and read data into clk_reg, bounded as above
set_max_delay $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg] -ignore_clock_latency

# No hold check between unrelated edges, as above. The flow's own sessions
# keep this one, because both clocks shift in phase and shift mode times
# the paths from clk_core into clk_reg flops, which hold repair must see.
if {![info exists ::scan_free]} {
    # No hold check between unrelated edges, as above
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
