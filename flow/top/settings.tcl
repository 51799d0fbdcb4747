# gmme_top settings shared by every stage, then each stage's own

set design gmme_top
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set build_dir build/gmme_top
set sdc_func constraints/gmme_top_func.sdc
set sdc_shift constraints/gmme_top_shift.sdc
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/fakeram_256x128.lef
set sram_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
set tile_views build/gmme_tile/views

# Each stage's stamp in flow/top.mk names its own file, so an edit there rebuilds that
# stage and the ones after it. A value goes in the file of the first stage that reads it.
foreach stage {synth floorplan place cts route final} {
    source flow/top/settings/$stage.tcl
}
