# Timing views at SS for a top session: kit cells, the SRAM and the tile
source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files SS] {
    read_liberty $lib
}
read_liberty $sram_liberty

# Without the tile's own model the paths into and out of the tiles stay untimed.
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
} else {
    puts "libraries: no Liberty view of gmme_tile, paths through the tiles are not timed"
}
