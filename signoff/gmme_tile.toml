# gmme_tile sign-off configuration
include = "signoff/gmme_tile.limits.toml"
design = "designs/gmme_tile.json"

[files]
synth = "build/gmme_tile/synth.v"
odb = "build/gmme_tile/final.odb"
gds = "build/gmme_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gmme_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmme_tile_shift.sdc"]

# Port budgets against the mean clock arrival (Gallarate-MME plan, section Cross-tile timing)
# A launching tile keeps 120 ps to its pin and a receiving tile owns hold, so the output
# and input budgets of two neighbours add up to one cycle.
[[timing.port]]
name = ["a_in_*", "a_out_*", "b_in_*", "b_out_*", "drain_*"]
modes = ["func"]
input_ns = [-0.04, 0.22]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_rst_n", "tile_row*", "scan_en", "scan_in*", "scan_out*"]   # top-fed, same budgets
modes = ["func"]
input_ns = [-0.04, 0.22]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]                       # the clock port in functional mode
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]                       # every port during scan shift: 3 ns to leave, 7 ns to arrive
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 70.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the chains are stitched by location after global placement, and scan_en low keeps every scan flop on D"

# Coverage
[[coverage.exclude]]
module = "gmme_pkg"
reason = "the tile calls only byte_weight; the package's other constant functions serve the top's reconstruction and are evaluated only at its elaboration"
