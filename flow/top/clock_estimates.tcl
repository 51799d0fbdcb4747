# gmme_top clock estimates against extraction: each register's and tile clock pin's clock
# arrival at SS on a routed database, on its extracted parasitics (ESTIMATE_MODEL=extracted,
# with ESTIMATE_SPEF) or on placement estimates whose clock wires take the flow's layer
# (ESTIMATE_MODEL=layer) or a given resistance and capacitance per um
# (ESTIMATE_MODEL=rc, ESTIMATE_R in kohm/um and ESTIMATE_C in fF/um). Each register is
# written with its group, the tree from one root core_clk_GROUP of flow/top/cts.tcl.
# scripts/clock_estimates.py compares the files.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set corner SS
set timing_corners [list $corner]
set model $::env(ESTIMATE_MODEL)
read_corners
read_db $::env(ESTIMATE_DB)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
switch -- $model {
    extracted {
        read_spef -corner $corner $::env(ESTIMATE_SPEF)
    }
    layer {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
    rc {
        set_wire_rc -clock -resistance $::env(ESTIMATE_R) -capacitance $::env(ESTIMATE_C)
        estimate_parasitics -placement
    }
    default {
        error "clock estimates: ESTIMATE_MODEL is extracted, layer or rc, not $model"
    }
}
read_sdc $sdc_func
check_clocked_registers

# The group of a register: the root net found upstream through buffers and clock gates
proc group_of {iterm} {
    set net [$iterm getNet]
    for {set seen 0} {$seen < 64} {incr seen} {
        if {[regexp {^core_clk_(.+)$} [$net getName] -> group]} {
            return $group
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    error "clock estimates: [$iterm getName] hangs from no register group"
}

set channel [open $::env(ESTIMATE_OUT) w]
puts $channel "# model $model corner $corner tile_arrival [tile_arrival $corner]"
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    puts $channel [format "register %s %s %.2f" [get_full_name $pin] [group_of [sta::sta_to_db_pin $pin]] \
        [expr {[dict get $corners $corner] * 1e12}]]
}
foreach pin [tile_clock_pins] {
    puts $channel [format "tile %s - %.2f" [get_full_name $pin] [pin_arrival $pin $corner]]
}
close $channel
puts "clock estimates: $model written to $::env(ESTIMATE_OUT)"
