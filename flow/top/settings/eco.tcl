# gmme_top settings: ECO on the routed database

# Hold is brought to the 10 ps that the route stage leaves to the ECO, on extracted
# parasitics, by chains of hold buffers ahead of the endpoints. A buffer's delay at a light
# load is taken low at FF, to size the chain, and high at SS, to check the pin's setup
# slack. With every other wire held, a violation that ten router passes leave needs a cell
# moved, and each later pass over the stubborn tiles takes about two minutes on the top.
set eco_hold_margin_ps 10
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_buffer_fast_ps 8.0
set eco_hold_buffer_slow_ps 30.0
set eco_hold_chain_max 4
# Port registers are brought within this of the mean clock arrival at SS, against the
# specification's 50 ps, by delay buffers of about this much each on their clock pins.
set eco_clock_corner SS
set eco_port_skew_target_ps 40.0
set eco_clock_buffer BUFx4f_ASAP7_75t_SL
set eco_clock_buffer_slow_ps 12.0
set eco_route_iterations 10
# Threads of each corner's hold-list session; the two run side by side
set eco_list_threads 6
# A round whose detailed route leaves violations beside its new cells starts again with
# those cells this many rows further towards the core's centre for each attempt made, up
# to eco_attempts in all (runs/top_signoff_7: one short on M2 between a held net and a new
# hold buffer's net). Below the north edge the rows are full, and a cell moved two rows
# was legalized back onto its first site; eight rows (2.16 um) cleared it
# (runs/top_signoff_9). In runs/top_signoff_11 a cell eight rows in still met a clock
# leaf's net, so a third attempt moves the cells sixteen rows.
set eco_attempts 3
set eco_retry_rows 8
# Register groups are balanced again against the tiles on the extraction, by links of
# the tree stage's balance buffer, whose delay in a chain was 19.4 to 19.8 ps at SS and
# about 13 ps at FF on the extraction of runs/top_signoff_7. A group moves by at most
# eco_balance_max links, as long as its registers keep this much setup slack at SS.
set eco_balance_buffer $clock_buffer
set eco_balance_step_ps 19.5
set eco_balance_step_fast_ps 13.5
set eco_balance_max 3
set eco_balance_setup_margin_ps 10.0
