# gmme_top fill, final database and GDS
source flow/common/settings.tcl
source flow/top/settings.tcl

# The routed top after its hold ECO (flow/top/eco.tcl), named by make
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# Fill
# The hand-built clock tree is dont_touch until here, which also kept global_connect off
# its supply pins (250 pins on no net, sign-off grid in runs/top_signoff_1).
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
filler_placement $fill_cells
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "fill: $unconnected supply pins on no net after global_connect"
}
check_placement -verbose
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "fill: $fillers filler cells"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# GDS
# KLayout reads the LEF files named in the .lyt and counts a relative path from the DEF's
# folder, so the copy for this run names them by absolute path. A via-less GDS would
# otherwise follow with only a warning.
set channel [open $klayout_template]
set technology [read $channel]
close $channel
set lefs [join [lmap lef [list $tech_lef {*}$cell_lefs $sram_lef $tile_views/gmme_tile.lef] {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set channel [open $build_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel

# The kit's cell GDS and the tile's own GDS are merged by flow/top/stream.py, which keeps
# the tile's cell as drawn in its library (the platform's script doubled the kit cells'
# shapes inside it and gave it the top's vias).
file delete -force $build_dir/final.gds
set kit_gds [lsearch -all -inline -not -exact $cell_gds $tile_views/gmme_tile.gds]
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd cell_files=[join $kit_gds] \
    -rd macro_files=gmme_tile=$tile_views/gmme_tile.gds -rd out_file=$build_dir/final.gds \
    -rd tech_file=$build_dir/final.lyt -rd allow_empty=$gds_allow_empty \
    -r flow/top/stream.py >@ stdout 2>@ stderr
puts "gds: [file size $build_dir/final.gds] bytes"
