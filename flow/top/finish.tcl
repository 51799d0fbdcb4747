# gmme_top fill, final database and GDS
source flow/common/settings.tcl
source flow/top/settings.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]

# Fill
filler_placement $fill_cells
global_connect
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

file delete -force $build_dir/final.gds
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/final.lyt -rd layer_map= \
    -r $stream_script >@ stdout 2>@ stderr
puts "gds: [file size $build_dir/final.gds] bytes"
