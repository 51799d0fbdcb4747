# gmme_top synthesis, flat around the tile black boxes and the SRAM macros
yosys -import
source flow/common/settings.tcl
source flow/top/settings.tcl
package require json

set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
file mkdir $build_dir

set liberty_args {}
foreach lib [liberty_files SS] {
    lappend liberty_args -liberty $lib
}

# The reset synchronizers are the only flops with an asynchronous clear, so the top
# lets DFFASRHQNx1 in. It has no scan twin and stays out of the chains.
set dont_use_args {}
foreach pattern [lsearch -all -inline -not -exact $synth_dont_use DFFASRHQNx1_*] {
    lappend dont_use_args -dont_use $pattern
}

# Cells, SRAM and RTL
# The tile is hardened and placed from its own views, so only its ports are read here.
foreach lib [liberty_files SS] {
    read_liberty -lib $lib
}
read_liberty -lib $sram_liberty
read_slang --top $design --ignore-assertions --blackboxed-module gmme_tile {*}$rtl_files
hierarchy -check -top $design

# Port view of the tile, for a stand-in abstract until the tile has its own LEF
select =gmme_tile
write_verilog -noattr -blackboxes -selected $build_dir/gmme_tile_ports.v
select -clear

# Generic synthesis
# No adder map: the reconstruction's carry chains go to Kogge-Stone prefix logic.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Logic
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
setundef -zero
abc -D $abc_delay_ps -constr $build_dir/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# The elaborator records the tile's parameters on each instance. The hardened tile
# takes none, and the netlist reader refuses parameters on a macro, so they go.
set dump [tee -q -s result.string dump t:gmme_tile]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dump] {
    lappend names $name
}
foreach name [lsort -unique $names] {
    setparam -unset $name t:gmme_tile
}

# Ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

source flow/common/synth_report.tcl
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# The cell count above is the top's own, since the tiles and SRAMs are no kit cells.
set report [open $build_dir/synth.rpt a]
puts $report "tiles       [count_cells gmme_tile]"
puts $report "srams       [count_cells $sram_master]"
close $report
