# gmme_tile scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift
# scan_en is held high for the whole mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Each output drives a neighbour's input across the channel, which the tile's Liberty
# limits to 40 ps. At 30 ps the port buffers stayed BUFx2, whose edge grows by 5.5 ps a
# fF (29 ps at 4 fF, 38 ps at 5.8 fF, runs/tile_route_5), so a neighbour input with a
# little more wire than the 4 fF above was near its limit. At 20 ps they are sized up.
set_max_transition 20 [all_outputs]

# Port budgets against the mean clock arrival
# The launching tile keeps 3 ns to its pin and the receiving tile gets the other 7 ns.
# Hold is budgeted as in functional mode.
set outside [at_mean_arrival core_clk]
set inputs [get_ports {a_in_* b_in_* drain_in_data* drain_in_valid drain_out_ready core_rst_n tile_row* scan_in*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min -40 $inputs
set_output_delay {*}$outside -max 7000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
