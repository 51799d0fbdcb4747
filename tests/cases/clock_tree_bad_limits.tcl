# Bad limits for the clock tree check: insertion and skew below the tile's own figures at SS and FF
set insertion_limit_ps 100.0
set skew_limit_ps 20.0
