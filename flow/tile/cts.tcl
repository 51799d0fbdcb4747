# gmme_tile clock tree, repair at SS and FF, and detailed placement
source flow/common/settings.tcl
source flow/tile/settings.tcl
source flow/tile/post_cts.tcl

read_corners
read_db $build_dir/place.odb
read_sdc $sdc_func
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $place_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
set block [ord::get_db_block]

# Output repeaters
# Global placement leaves a repeater between some output registers and their port
# buffers, which takes 22 ps of the 120 ps launch budget. Every single-fanout buffer
# between a port buffer and the logic ahead of it is removed. remove_buffers strips every
# buffer in the design when it gets no names, so it runs only on a non-empty list.
proc single_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set repeaters {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [single_driver [$bterm getNet]]
    if {$driver eq ""} {
        continue
    }
    set net [buffer_input [$driver getInst]]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
        set driver [single_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        lappend repeaters [$driver getInst]
        set net [buffer_input [$driver getInst]]
    }
}
puts "output repeaters: [llength $repeaters]"
if {[llength $repeaters] > 0} {
    remove_buffers {*}[lmap inst $repeaters {$inst getName}]
}

# Clock gates
# Synthesis leaves ICGx1 in RVT, which drives a gated branch of up to 256 registers
# slowly. The tree builder then pads the ungated registers with delay buffers to match,
# and the output registers among them are clocked late. The stronger LVT gate took
# about 20 ps off every branch.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
detailed_placement
estimate_parasitics -placement

# Clock tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets
join_fences
detailed_placement
estimate_parasitics -placement

# Port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_func
set_max_fanout $max_fanout [current_design]

# Repair at SS and FF
repair_design -slew_margin $slew_margin_pct
repair_timing -setup -setup_margin $tree_setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

# Legal placement
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/cts.odb
write_verilog $build_dir/cts.v

estimate_parasitics -placement
source flow/common/report.tcl
stage_report cts
corner_report cts
