# gmme_tile floorplan: scan swap, core, taps, free M6 bands, pins and power grid
source flow/common/settings.tcl
source flow/tile/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files SS] {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
source flow/common/scan_swap.tcl

# Core size
# Utilization counts every cell of the netlist with its scan flops, and no tap.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_target [expr {$cell_area * 100.0 / $core_utilization}]

set best {}
for {set periods 1} {$periods < 64} {incr periods} {
    set die_height [expr {$periods * $band_period}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    if {$core_height <= 0} {
        continue
    }
    set core_width [expr {ceil($core_target / $core_height / $site_width) * $site_width}]
    set squareness [expr {abs($core_width / $core_height - 1.0)}]
    if {$best eq "" || $squareness < [lindex $best 0]} {
        set best [list $squareness $periods $core_width $core_height $die_height]
    }
}
lassign $best squareness periods core_width core_height die_height
if {$squareness > $aspect_tolerance} {
    error "floorplan: no core within [expr {100 * $aspect_tolerance}]% of square"
}
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $die_width_step) * $die_width_step}]
set core_x0 [expr {floor(($die_width - $core_width) / 2.0 / $site_width) * $site_width}]
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, %d band periods" \
    $cell_area $core_width $core_height $die_width $die_height $periods]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

# Taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 0
set ::env(MACRO_ROWS_HALO_Y) 0
source $tapcell_script

# Free M6 bands
# Each blockage runs over the full die width and ends half a pitch beyond its outer tracks.
set m6 [[[ord::get_db] getTech] findLayer M6]
for {set period 0} {$period < $periods} {incr period} {
    set first [expr {$period * round($band_period / $m6_pitch) + $band_start_track}]
    set last [expr {$first + $band_tracks - 1}]
    set y0 [expr {round(($m6_offset + ($first - 0.5) * $m6_pitch) * $dbu)}]
    set y1 [expr {round(($m6_offset + ($last + 0.5) * $m6_pitch) * $dbu)}]
    odb::dbObstruction_create $block $m6 0 $y0 [expr {round($die_width * $dbu)}] $y1
}

# Pins and placement regions
source flow/tile/pins.tcl
source flow/tile/regions.tcl

# Power grid
source flow/tile/pdn.tcl

source flow/common/report.tcl
stage_report floorplan
write_db $build_dir/floorplan.odb
write_verilog $build_dir/floorplan.v
