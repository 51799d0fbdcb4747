# Gallarate-MME top: implementation side of the sign-off configuration
include = ["signoff/gmme_top.limits.toml", "signoff/gmme_top.power.toml"]
design = "design.json"

[files]
synth = "build/gmme_top/synth.v"
odb = "build/gmme_top/final.odb"
gds = "build/gmme_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmme_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmme_top_shift.sdc"]

# The hardened tile, placed 16 times from its own views
[[macro]]
name = "gmme_tile"
lef = "build/gmme_tile/views/gmme_tile.lef"
gds = "build/gmme_tile/views/gmme_tile.gds"
model = ["rtl/gmme_tile.sv", "rtl/gmme_mac.sv", "rtl/gmme_reducer.sv", "rtl/gmme_drain.sv", "rtl/gmme_tile_skid.sv"]
lib = { slow = "build/gmme_tile/views/gmme_tile_SS.lib", typical = "build/gmme_tile/views/gmme_tile_TT.lib", fast = "build/gmme_tile/views/gmme_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"

# Configuration address
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is a byte address of 32-bit registers, and its two low bits are ignored (Gallarate-MME interface, section Ports)"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, and the tile chains reach their ports through the hardened tile, whose chains are stitched at its own level"

# Scan inputs in use
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in reaches only the scan inputs of the tiles' chains, which a scan flop takes only with scan_en high; in use scan_en is held low, and the shift mode times scan_in against core_clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through gmme_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in test, and the reset pins are then timed as inputs of their own domain"

# Register handshake, cfg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["status_req*"]
reason = "the STATUS request level, through u_core_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["status_write*", "status_clear*"]
reason = "loaded at the cfg_clk edge that may also raise status_req, and read only once the synchronized request is seen, two core_clk edges after the first synchronizer stage takes the request; the SDC bounds the path to one core_clk cycle, and the cfg domain holds both until the acknowledge returns"

# Register handshake, core_clk to cfg_clk
[[crossing]]
scheme = "synchroniser"
from = ["status_ack*", "core_active*"]
reason = "the STATUS acknowledge level and the core state, through u_regs.u_ack_sync and u_regs.u_core_active_sync"

[[crossing]]
scheme = "qualified"
from = ["status_value*"]
reason = "loaded once per request before the acknowledge rises and held until the next request, and read only when the synchronized acknowledge is seen"
