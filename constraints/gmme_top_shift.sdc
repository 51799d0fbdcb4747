# gmme_top scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test pins
# The tester holds scan_en high to shift and test_mode high for the whole test, which
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival, 30% of the shift period
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Ports on core_clk
# The last scan chain is the top's cfg_clk chain, every other one is on core_clk.
set core_inputs {}
set core_outputs {}
for {set chain 0} {$chain < 143} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [concat [get_ports $core_inputs] \
    [get_ports {core_rst_n scan_en test_mode a_valid a_data* a_mod* a_first a_last a_blk*}] \
    [get_ports {b_valid b_data* b_mod* b_first b_last b_blk* res_ready}]]
set core_outputs [concat [get_ports $core_outputs] [get_ports {a_ready b_ready res_valid res_data* res_first res_blk*}]]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports on cfg_clk
set cfg_inputs [get_ports {scan_in[143] cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {scan_out[143] cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Crossings between core_clk and cfg_clk
# The clocks are asynchronous. Every functional crossing lands on a two-flop
# synchronizer or is data read only behind a synchronized handshake, and no scan chain
# crosses. The bound keeps each path within one core_clk cycle of the functional mode.
# Hold between the two clocks has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
