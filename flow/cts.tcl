# ----------------------------------------------------------------------
# cts.tcl    Clock tree and timing repair at both corners
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]
load_corners place
read_constraints
set_flow_dont_use
set_cell_padding
set_clock_wire_rc
set_backend_routing_layers

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked the
# SRAMs 150 ps before their flops. Their clock pins are taken off the
# clock net here and hung on the register tree once it is built.
set clock_net [[ord::get_db_block] findNet clk_core]
set sram_pins [sram_clock_pins]
foreach iterm $sram_pins {
    if {[$iterm getNet] ne $clock_net} {
        error "[[$iterm getInst] getName] is not clocked by clk_core"
    }
    $iterm disconnect
}

# Partition clock pins, hung by hand once the tree is built
set partition_pins [partition_clock_pins]
foreach iterm $partition_pins {
    $iterm disconnect
}

# Tree
# With two corners loaded the builder finds no physical cell for its
# dummy loads (CTS-0118), so it balances without them. The top's tree
# takes SLVT buffers, whose shorter delay cuts the uncommon clock path
# that OCV charges on every path between the levels. Its leaves are
# clustered within 20 um, because the global router takes every net that
# feeds a register or a clock gate as a signal net, and a long one then
# runs on the high-resistance lower layers.
set flavour  [expr {$level eq "stp_top" ? "SL" : "L"}]
set diameter [expr {$level eq "stp_top" ? 20 : 40}]
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$flavour \
    -buf_list [lmap size {4 6f 8 12f} {string cat BUFx${size}_ASAP7_75t_ $flavour}] \
    -sink_clustering_enable \
    -sink_clustering_size 16 \
    -sink_clustering_max_diameter $diameter \
    -repair_clock_nets \
    -dont_use_dummy_load

# SRAMs and partitions on the register tree
hang_srams $clock_net $sram_pins
if {[llength $partition_pins]} {
    read_tree_constraints
    estimate_parasitics -placement
    hang_partitions $clock_net $partition_pins
    delay_clock_root clk_reg clk_core
    align_port_gates clk_core
}
detailed_placement

# Constraints with the tree
read_tree_constraints
set_partition_hold_derate
check_constraints
estimate_parasitics -placement
report_clock_arrivals cts_tree
report_corners cts_tree

# Timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup
report_clock_arrivals cts
report_corners cts
report_cells
save_stage cts
