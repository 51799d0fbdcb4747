# Hold slack at every endpoint of a top database, one corner, for scripts/hold_compare.py
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
set timing_corners [list $::env(HOLD_CORNER)]
read_corners
if {[info exists ::env(HOLD_SPEF)]} {
    read_timing $::env(HOLD_DB) -placement
    read_spef -corner $::env(HOLD_CORNER) $::env(HOLD_SPEF)
} else {
    read_timing $::env(HOLD_DB) -global_routing
}
if {[info exists ::env(HOLD_SDC)]} {
    read_sdc $::env(HOLD_SDC)
}
set channel [open $::env(HOLD_OUT) w]
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    puts $channel [format "%s %.2f" [get_full_name $pin] $slack]
    incr count
}
close $channel
if {$count < 1000} {
    error "hold_endpoints: only $count endpoints with a hold slack"
}
puts "hold_endpoints: $count endpoints"
