# gmme_top hold and removal endpoints under a margin, at one corner in a session of its own
# HOLD_CORNER names the corner, HOLD_INPUT the database and parasitics (the path without
# .odb or .spef), HOLD_SDC the mode's SDC, HOLD_MARGIN the margin in ps and HOLD_OUT the
# list to write: one line a pin, its name and its worst slack in ps.
# Sign-off times one corner a session, and the SDC's port budgets take the register nearest
# the mean clock arrival of the corners loaded. With SS and FF loaded together, the
# reference differed from sign-off's and the top's functional hold at FF read 3.0 ps where
# sign-off reads 10.4 (runs/top_hold_census_1), so the ECO lists its endpoints here.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}
set timing_corners [list $::env(HOLD_CORNER)]
set corner $::env(HOLD_CORNER)
set input $::env(HOLD_INPUT)
set margin $::env(HOLD_MARGIN)

read_corners
read_db $input.odb
set ::clock_tree_built 1
read_spef -corner $corner $input.spef
read_sdc $::env(HOLD_SDC)
check_clocked_registers

set worst {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
set channel [open $::env(HOLD_OUT) w]
dict for {name slack} $worst {
    puts $channel [format "%s %.3f" $name $slack]
}
close $channel
puts [format "hold_list: %d endpoints under %s ps at %s, worst %.1f ps" [dict size $worst] $margin $corner \
    [expr {[dict size $worst] ? [tcl::mathfunc::min {*}[dict values $worst]] : $margin}]]
puts [format "hold_list: worst hold %.1f ps, worst setup %.1f ps at %s" [sta::worst_slack -min] [sta::worst_slack -max] $corner]
