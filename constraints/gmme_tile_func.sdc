# gmme_tile functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# The launching side keeps 120 ps to its pin and the receiving side owns hold,
# so the two budgets of neighbouring tiles add up to one cycle.
set outside [at_mean_arrival core_clk]

# A lanes, west in and east out
set_input_delay {*}$outside -max 220 [get_ports {a_in_*}]
set_input_delay {*}$outside -min -40 [get_ports {a_in_*}]
set_output_delay {*}$outside -max 850 [get_ports {a_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {a_out_*}]

# B lanes, north in and south out
set_input_delay {*}$outside -max 220 [get_ports {b_in_*}]
set_input_delay {*}$outside -min -40 [get_ports {b_in_*}]
set_output_delay {*}$outside -max 850 [get_ports {b_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {b_out_*}]

# Drain chain, north in and south out
set_input_delay {*}$outside -max 220 [get_ports {drain_in_data* drain_in_valid drain_out_ready}]
set_input_delay {*}$outside -min -40 [get_ports {drain_in_data* drain_in_valid drain_out_ready}]
set_output_delay {*}$outside -max 850 [get_ports {drain_out_data* drain_out_valid drain_in_ready}]
set_output_delay {*}$outside -min 0 [get_ports {drain_out_data* drain_out_valid drain_in_ready}]

# Top-fed reset, row and test ports
# scan_en stays free, so the scan paths are timed and repaired for hold at full rate.
set_input_delay {*}$outside -max 220 [get_ports {core_rst_n tile_row* scan_en scan_in*}]
set_input_delay {*}$outside -min -40 [get_ports {core_rst_n tile_row* scan_en scan_in*}]
set_output_delay {*}$outside -max 850 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
