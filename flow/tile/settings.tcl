# gmme_tile settings shared by every stage, then each stage's own

set design gmme_tile
set design_json designs/gmme_tile.json
set build_dir build/gmme_tile
set sdc_func constraints/gmme_tile_func.sdc
set sdc_shift constraints/gmme_tile_shift.sdc

# Each stage's stamp in flow/tile.mk names its own file, so an edit there rebuilds that
# stage and the ones after it. A value goes in the file of the first stage that reads it.
foreach stage {synth floorplan place cts route final} {
    source flow/tile/settings/$stage.tcl
}
