# Check of a hand-off SDC in a plain OpenSTA session (sta), as the die owner reads it. The
# file must source nothing and call no helper, and must propagate its clocks. Given the
# netlist, Liberty and SPEF of one corner, it must read without an error and give the
# worst slack that the project's own SDC gave on the same layout (flow/common/handoff_sdc.tcl).
set sdc $::env(CHECK_SDC)
set failed 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

# Text
set channel [open $sdc]
set text [read $channel]
close $channel
set sourced [regexp -all -line {^\s*source\s} $text]
verdict sources [expr {$sourced == 0}] "$sourced source lines in $sdc"
set helpers [regexp -all {at_mean_arrival|mean_clock_arrival|clock_tree_built|clock_arrival::} $text]
verdict helpers [expr {$helpers == 0}] "$helpers calls of the sign-off helper"
set propagated [regexp -all -line {^set_propagated_clock } $text]
verdict propagated_line [expr {$propagated > 0}] "$propagated set_propagated_clock lines"

# Timing
if {[info exists ::env(CHECK_NETLIST)]} {
    set corner $::env(CHECK_CORNER)
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
    read_spef $::env(CHECK_SPEF)
    if {[catch {read_sdc $sdc} message]} {
        verdict read_sdc 0 $message
    } else {
        verdict read_sdc 1 "read in a session without the sign-off helper"
        foreach clock [all_clocks] {
            verdict clock_[get_name $clock] [$clock is_propagated] \
                "[expr {[$clock is_propagated] ? "propagated" : "ideal"}]"
        }
        set channel [open $::env(CHECK_SLACK)]
        set expected [read $channel]
        close $channel
        foreach side {max min} {
            if {![regexp -line "^$corner $side (\\S+)$" $expected -> reference]} {
                verdict slack_$side 0 "no $corner $side line in $::env(CHECK_SLACK)"
                continue
            }
            set slack [sta::worst_slack -$side]
            verdict slack_$side [expr {abs($slack - $reference) <= 1.0}] \
                [format "worst %s slack %.1f ps at %s, %.1f ps under the project's SDC" $side $slack $corner $reference]
        }
    }
}
if {$failed} {
    puts "handoff_sdc_check: $failed failed for $sdc"
    exit 1
}
puts "handoff_sdc_check: $sdc passed"
exit 0
