# Bad case for the clock tree check: core_clk left ideal, as in a session that never built the tree
unset_propagated_clock [get_clocks core_clk]
