# Clock-wire estimate against extraction on a routed top
#
# The clock trees are balanced on placement estimates, which take every clock wire at one
# resistance and capacitance per um (set_wire_rc -clock). This script reads a routed
# database twice: with its extracted parasitics (FIT_MODE=extracted), and with placement
# estimates at each pair of values in FIT_RC (FIT_MODE=estimate). It writes the core_clk
# arrival at every register of the top and at every tile clock pin, at SS, to FIT_OUT.
# scripts/clock_rc_fit.py compares the files.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set timing_corners {SS}
read_corners
read_db $::env(FIT_DB)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_sdc $sdc_func

proc arrivals {} {
    set found [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
    set lines {}
    dict for {pin corners} $found {
        lappend lines [format "%s %.2f" [get_full_name $pin] [expr {[dict get $corners SS] * 1e12}]]
    }
    foreach pin [tile_clock_pins] {
        lappend lines [format "%s %.2f" [get_full_name $pin] [pin_arrival $pin SS]]
    }
    if {[llength $lines] < 100} {
        error "clock_rc_fit: only [llength $lines] clock arrivals"
    }
    return $lines
}

if {$::env(FIT_MODE) eq "extracted"} {
    read_spef -corner SS $::env(FIT_SPEF)
    set channel [open $::env(FIT_OUT)/extracted.txt w]
    puts $channel [join [arrivals] "\n"]
    close $channel
} else {
    foreach pair $::env(FIT_RC) {
        lassign $pair resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
        estimate_parasitics -placement
        set channel [open $::env(FIT_OUT)/estimate_${resistance}_${capacitance}.txt w]
        puts $channel [join [arrivals] "\n"]
        close $channel
        puts "clock_rc_fit: $resistance $capacitance done"
    }
}
