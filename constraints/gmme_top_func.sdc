# gmme_top functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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
# Both are held low in use. Shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# A stream, west
set_input_delay {*}$core_outside -max 400 [get_ports {a_valid a_data* a_mod* a_first a_last a_blk*}]
set_input_delay {*}$core_outside -min 0 [get_ports {a_valid a_data* a_mod* a_first a_last a_blk*}]
set_output_delay {*}$core_outside -max 400 [get_ports a_ready]
set_output_delay {*}$core_outside -min 0 [get_ports a_ready]

# B stream, north
set_input_delay {*}$core_outside -max 400 [get_ports {b_valid b_data* b_mod* b_first b_last b_blk*}]
set_input_delay {*}$core_outside -min 0 [get_ports {b_valid b_data* b_mod* b_first b_last b_blk*}]
set_output_delay {*}$core_outside -max 400 [get_ports b_ready]
set_output_delay {*}$core_outside -min 0 [get_ports b_ready]

# Result stream, south
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 450 [get_ports {res_valid res_data* res_first res_blk*}]
set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data* res_first res_blk*}]

# Register port, east, on cfg_clk
set_input_delay {*}$cfg_outside -max 2000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# Scan ports
# They carry data only in shift, which its own mode times. With scan_en held low they
# hold still, so here they are bounded like asynchronous pins, to one core_clk cycle.
# The limits give them no budget in this mode and sign-off wants a bound on every
# asynchronous input, so neither an input delay nor a full false path serves.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Resets
# Each reset is asserted asynchronously and reaches only the asynchronous clear of the
# first two stages of its synchronizer, which release on a clock edge. The bound keeps
# the assertion within one cycle of its domain. Hold has no meaning for it.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 4000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between core_clk and cfg_clk
# The clocks are asynchronous. Every crossing lands on a two-flop synchronizer (STATUS
# request one way, acknowledge and core state the other), or is data that its receiver
# reads only once the synchronized handshake has been seen (write and clear one way,
# value the other). The bound keeps each path within one core_clk cycle, inside the two
# synchronizer stages ahead of the read. Hold between the two clocks has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
