# Synthesis figures: cells, flops, clock gates, area and threshold shares

tee -q -o $build_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $build_dir/synth_check.txt check

proc count_cells {pattern} {
    set listed [string trim [tee -q -s result.string select -list t:$pattern]]
    return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}

set total [count_cells *_ASAP7_75t_*]
set flops [count_cells DFF*]
set gates [count_cells ICG*]
set channel [open $build_dir/synth_stat.txt]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} [read $channel] -> area
close $channel

set report [open $build_dir/synth.rpt w]
puts $report "design      $design"
puts $report "cells       $total"
puts $report "flops       $flops"
puts $report "clock_gates $gates"
puts $report "area_um2    $area"
foreach vt $vt_list {
    set share [expr {100.0 * [count_cells *_ASAP7_75t_$vt] / $total}]
    puts $report [format "vt_%-8s %.1f%%" $vt $share]
}
puts $report "chains      [expr {max(round($flops / 350.0), int(ceil($flops / double($scan_chain_max))))}] for about 350 and at most $scan_chain_max flops each"
close $report
puts [exec cat $build_dir/synth.rpt]

set slvt_pct [expr {100.0 * [count_cells *_ASAP7_75t_SL] / $total}]
if {$slvt_pct > $slvt_max_pct} {
    error "SLVT is [format %.1f $slvt_pct]% of the cells, above $slvt_max_pct%"
}
