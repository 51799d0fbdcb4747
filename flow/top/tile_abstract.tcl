# Stand-in abstract of gmme_tile from its floorplan, used by the top until the tile writes its own LEF
source flow/common/settings.tcl

set out_dir $::env(OUT_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_db $::env(TILE_FLOORPLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Free M6 bands
# The tile marks its bands with M6 routing obstructions. The abstract shows them open
# and blocks the rest of M6, as the placed and routed tile will.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [$box yMin] [$box yMax]]
    }
    odb::dbObstruction_destroy $obstruction
}
set bands [lsort -integer -index 0 $bands]
if {![llength $bands]} {
    error "tile abstract: the tile floorplan has no M6 bands"
}

# Obstructions
# Cells and their wiring will fill M1 to M5 everywhere.
foreach name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set y [$die yMin]
foreach band $bands {
    if {[lindex $band 0] > $y} {
        odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y [$die xMax] [lindex $band 0]
    }
    set y [lindex $band 1]
}
if {$y < [$die yMax]} {
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $y [$die xMax] [$die yMax]
}

write_abstract_lef $out_dir/gmme_tile.lef
puts "tile abstract: [format %.3f [ord::dbu_to_microns [$die dx]]] x [format %.3f [ord::dbu_to_microns [$die dy]]] um, [llength $bands] free M6 bands"
