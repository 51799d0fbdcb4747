# Bad limit for scripts/tile_input_slew.tcl: below the slew of every tile input
set limit_ps 15.0
