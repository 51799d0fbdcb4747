# gmme_top hold census: the endpoints that the tree stage's hold repair works on, and why
# CENSUS_DB names a database and CENSUS_OUT a folder. With CENSUS_HOLD=1 (the tree stage's
# database) the hold buffers that the stage's repair added, named hold*, are taken out in
# this session only, and every endpoint under the stage's hold margin is written at each
# corner, on the placement estimates that the repair used (hold_CORNER.json). Every
# register's clock arrival is written at each corner (clock_TAG.txt), on placement
# estimates, or on the extraction in CENSUS_SPEF. scripts/hold_census.py reads both.
source flow/common/settings.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl

set out $::env(CENSUS_OUT)
set tag $::env(CENSUS_TAG)
file mkdir $out
read_corners
if {[info exists ::env(CENSUS_SPEF)]} {
    read_db $::env(CENSUS_DB)
    set ::clock_tree_built 1
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(CENSUS_SPEF)
    }
    read_sdc $sdc_func
    check_clocked_registers
} else {
    read_timing $::env(CENSUS_DB) -placement
}

if {[info exists ::env(CENSUS_HOLD)] && $::env(CENSUS_HOLD)} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    # remove_buffers with no names takes out every buffer, the clock tree's too
    if {![llength $names]} {
        error "census: no hold buffers in $::env(CENSUS_DB)"
    }
    remove_buffers {*}$names
    estimate_parasitics -placement
    puts "census: [llength $names] hold buffers taken out"
    foreach corner $timing_corners {
        report_checks -path_delay min -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $hold_margin_ps -format json > $out/hold_$corner.json
        puts [format "census: worst hold %.1f ps at %s before the repair" [sta::worst_slack -min -scene $corner] $corner]
    }
    set channel [open $out/hold_margin.txt w]
    puts $channel $hold_margin_ps
    close $channel
}

# Clock arrival of every register, midway between early and late
set channel [open $out/clock_$tag.txt w]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set line [get_full_name $pin]
    foreach corner $timing_corners {
        append line [format " %s %.2f" $corner [expr {[dict get $corners $corner] * 1e12}]]
    }
    puts $channel $line
}
close $channel
puts "census: clock arrivals written to $out/clock_$tag.txt"
