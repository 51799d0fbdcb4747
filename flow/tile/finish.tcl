# gmme_tile fill, final database and GDS
source flow/common/settings.tcl
source flow/tile/settings.tcl

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Fill
# The output port buffers are dont_touch from placement on, which also keeps
# global_connect off their supply pins (244 pins on no net, sign-off grid and ir in
# runs/tile_signoff_8), so every instance is released here, and no supply pin may stay
# on no net.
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
set lefs [join [lmap lef [list $tech_lef {*}$cell_lefs] {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lefs technology
set channel [open $build_dir/final.lyt w]
puts -nonewline $channel $technology
close $channel

# The project's flow/common/stream.py writes the GDS in place of the platform's script, whose
# KLayout write puts the time of writing into the file, so that one commit gives the same bytes.
file delete -force $build_dir/final.gds
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def -rd cell_files=[join $cell_gds] \
    -rd macro_files= -rd out_file=$build_dir/final.gds -rd tech_file=$build_dir/final.lyt -rd allow_empty= \
    -r flow/common/stream.py >@ stdout 2>@ stderr
puts "gds: [file size $build_dir/final.gds] bytes"
