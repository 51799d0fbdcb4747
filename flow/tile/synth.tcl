# gmme_tile synthesis, flat, mapped to ASAP7 at SS
yosys -import
source flow/common/settings.tcl
source flow/tile/settings.tcl
package require json

if {[info exists ::env(DESIGN_JSON)]} {
    set design_json $::env(DESIGN_JSON)
}
set channel [open $design_json]
set rtl_files [dict get [json::json2dict [read $channel]] files]
close $channel
file mkdir $build_dir

set liberty_args {}
foreach lib [liberty_files SS] {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and RTL
# Kit cells are read as black boxes, so that the clock gate in gmme_clock_gate resolves.
foreach lib [liberty_files SS] {
    read_liberty -lib $lib
}
read_slang --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis
# Without an adder map the carry chains become Kogge-Stone prefix logic, which ABC maps
# as plain gates.
synth -top $design -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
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

# Ties and feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

source flow/common/synth_report.tcl
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
