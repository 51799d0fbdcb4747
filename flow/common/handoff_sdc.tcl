# Hand-off SDC of one mode: the project's SDC with its clocks propagated and each port
# budget tied to a named register, so that a plain OpenSTA session reads it without the
# sign-off helper
source flow/common/settings.tcl
source flow/$::env(HANDOFF_LEVEL)/settings.tcl

set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUT)
set corners {SS TT FF}

# All three corners in one session, so that one register serves each clock at every corner
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
    foreach lib [liberty_files $corner] {
        read_liberty -corner $corner $lib
    }
    if {$design eq "gmme_top"} {
        read_liberty -corner $corner $sram_liberty
        read_liberty -corner $corner $::env(HANDOFF_TILE_VIEWS)/gmme_tile_$corner.lib
    }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $source_sdc

# Slack under the project's SDC, which the check of the hand-off copy must repeat
set slack_report [open $::env(HANDOFF_SLACK) w]
foreach corner $corners {
    foreach side {max min} {
        puts $slack_report [format "%s %s %.3f" $corner $side [sta::worst_slack -$side -scene $corner]]
    }
}
close $slack_report

# Rewrite
set channel [open $source_sdc]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set sourced 0
set budgets 0
set last_clock_line -1
set written {}
foreach line $lines {
    if {[regexp {^source } $line]} {
        if {$line ne "source /opt/signoff/sdc.tcl"} {
            error "handoff_sdc: $source_sdc sources another file: $line"
        }
        incr sourced
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "handoff_sdc: $clock has no propagated arrival in this session"
        }
        set pin [lindex $words [expr {$at + 1}]]
        set pin_name [sta::get_full_name $pin]
        set means [lindex [::clock_arrival::measure $clock] 2]
        set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
        set figures {}
        foreach corner $corners {
            set mean [expr {[dict get $means $corner] * 1e12}]
            set offset [expr {[dict get $arrivals $corner] * 1e12 - $mean}]
            lappend figures [format "%s %.1f (%+.1f)" $corner $mean $offset]
        }
        lappend written "# $clock registers' mean clock arrival in ps, and the reference's offset from it:"
        lappend written "# [join $figures {, }]"
        lappend written "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
        incr budgets
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        error "handoff_sdc: a line that it cannot resolve: $line"
    }
    if {[regexp {^(create_clock|set_clock_uncertainty) } $line]} {
        set last_clock_line [llength $written]
    }
    lappend written $line
}
if {$sourced != 1 || $budgets == 0 || $last_clock_line < 0} {
    error "handoff_sdc: $source_sdc has $sourced helper lines, $budgets port budgets and no clock section"
}
set written [linsert $written [expr {$last_clock_line + 1}] "" \
    "# Clocks through the built trees" "set_propagated_clock \[all_clocks\]"]
set written [linsert $written 1 \
    "# Written by flow/common/handoff_sdc.tcl from $source_sdc on the final layout of $design."]

set channel [open $output w]
puts $channel [join $written "\n"]
close $channel
puts "handoff_sdc: $output, $budgets port budgets resolved"
