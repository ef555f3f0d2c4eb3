# ----------------------------------------------------------------------
# scan.tcl    Netlist link and swap of flops for scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Link
read_lefs
read_libraries SS
read_verilog $build/synth.v
link_design $level

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Flop swap
# DFFHQNx<n> and SDFHx<n> of one flavour share drive, QN and pin names, so
# each flop keeps its name and nets and gains SE and SI. SI stays open
# until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}

# Flops left without a scan twin
# The kit has no scan flop with an asynchronous clear. DFFASRHQNx1 is kept
# only at the top, for the AXI read port's reset synchronizer and the
# axi_arvalid flop that it clears, which stay off the chains.
set plain {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$level eq "stp_top" && [string match DFFASRHQNx1_* $master]} {
        lappend kept [$inst getName]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

puts "scan: $swapped flops swapped for scan flops, [llength $kept] with asynchronous clear kept off the chains"
report_cells
save_stage scan
