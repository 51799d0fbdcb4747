# gmme_top power grid: rails in the strips, M7 to M9 over everything, tiles and SRAMs by macro grids

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The strips have no M5 or M6 of their own: the rails stack straight up to M7, which keeps
# M6 free over the tiles' open bands.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
    -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
    -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch \
    -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -max_columns $rail_stack_max_columns
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles
# Their supply pins are the M6 straps, which the top's M7 straps cross.
define_pdn_grid -name tile -macro -cells gmme_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs
# Upright, the SRAMs' M4 supply pins run east-west, so M5 straps cross them and M6 straps
# join the M5 straps to M7.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -pitch 4.32 \
    -spacing [expr {2.16 - $m5_strap_width}] -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width $m6_strap_width -pitch 4.32 \
    -spacing [expr {2.16 - $m6_strap_width}] -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
