# =============================================================================
# iqe_top.toml
# Sign-off configuration of the top level
# =============================================================================
include  = "signoff/iqe_top.limits.toml"
design   = "designs/iqe_top.json"
patience = 3

# The lane's views: those of the routed lane, or in CI those of the placed
# lane, for the early run (-D lane_views=...)
[vars]
lane_views = "build/iqe_lane/abstract"

[files]
synth = "build/iqe_top/synth.v"
def   = "build/iqe_top/final.def"
gds   = "build/iqe_top/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iqe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_top.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# -----------------------------------------------------------------------------
# Scan ports in func: chains 0 to 67 on clk keep a fifth of the core period,
# chain 68 on reg_clk 40% of its period. In shift every clock runs at 10 ns;
# the data ports keep their functional budgets and the scan ports 40%.
[[timing.port]]
name      = ["scan_in[68]", "scan_out[68]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["reg_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Hardened lane and memories
# -----------------------------------------------------------------------------
[[macro]]
name = "iqe_lane"
lef  = "$lane_views/iqe_lane.lef"
gds  = "build/iqe_lane/final.gds"
lib  = { slow = "$lane_views/iqe_lane_slow.lib", fast = "$lane_views/iqe_lane_fast.lib", typical = "$lane_views/iqe_lane_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["mem/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["mem/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "every register access is one 32-bit word, so the byte address bits are not decoded"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Both reset pins are asynchronous and pass a two-stage synchronizer into
# each clock domain before any register reads them. In shift the scan
# multiplexers hold every D input off, so the entry is for func alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "rst_n and reg_rst_n reach only the first stages of the bridge's reset synchronizers"

# Handshake levels of the register bridge, each held until the other side
# has answered it
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.reg_reset_level", "u_bridge.u_sync_core_reset.q",
          "u_bridge.ack", "u_bridge.core_reset_level", "u_bridge.core_saw_reg_reset"]
reason = "four-phase request, acknowledge and reset levels, each through a two-stage iqe_sync"

# Request fields and answer data are held for the whole handshake
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.request_write", "u_bridge.request_address", "u_bridge.request_wdata"]
reason = "loaded in PortAlign and held until the acknowledge; the core reads them only once u_sync_request shows the request level"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.answer_error", "u_bridge.answer_rdata"]
reason = "loaded with the response before the acknowledge level rises; the register side reads them only once u_sync_ack shows it"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after placement"

# -----------------------------------------------------------------------------
# Supply feeds
# -----------------------------------------------------------------------------
# Bump pads on a 50 um grid for each rail, each fed along the one M9 strap of
# its rail that runs under it
[power]
mode = "func"

# >>> bump feed points, written by flow/bump_sources.py from the final DEF
[power.sources]
# VDD: 60 pads in 5 rows
VDD = [
  ["M9", 9.280, 40.365],
  ["M9", 9.280, 42.365],
  ["M9", 9.280, 44.365],
  ["M9", 9.280, 46.365],
  ["M9", 9.280, 48.365],
  ["M9", 9.280, 50.365],
  ["M9", 9.280, 52.365],
  ["M9", 9.280, 54.365],
  ["M9", 9.280, 56.365],
  ["M9", 59.280, 40.365],
  ["M9", 59.280, 42.365],
  ["M9", 59.280, 44.365],
  ["M9", 59.280, 46.365],
  ["M9", 59.280, 48.365],
  ["M9", 59.280, 50.365],
  ["M9", 59.280, 52.365],
  ["M9", 59.280, 54.365],
  ["M9", 59.280, 56.365],
  ["M9", 109.280, 40.365],
  ["M9", 109.280, 42.365],
  ["M9", 109.280, 44.365],
  ["M9", 109.280, 46.365],
  ["M9", 109.280, 48.365],
  ["M9", 109.280, 50.365],
  ["M9", 109.280, 52.365],
  ["M9", 109.280, 54.365],
  ["M9", 109.280, 56.365],
  ["M9", 159.280, 40.365],
  ["M9", 159.280, 42.365],
  ["M9", 159.280, 44.365],
  ["M9", 159.280, 46.365],
  ["M9", 159.280, 48.365],
  ["M9", 159.280, 50.365],
  ["M9", 159.280, 52.365],
  ["M9", 159.280, 54.365],
  ["M9", 159.280, 56.365],
  ["M9", 209.280, 40.365],
  ["M9", 209.280, 42.365],
  ["M9", 209.280, 44.365],
  ["M9", 209.280, 46.365],
  ["M9", 209.280, 48.365],
  ["M9", 209.280, 50.365],
  ["M9", 209.280, 52.365],
  ["M9", 209.280, 54.365],
  ["M9", 209.280, 56.365],
  ["M9", 259.280, 40.365],
  ["M9", 259.280, 42.365],
  ["M9", 259.280, 44.365],
  ["M9", 259.280, 46.365],
  ["M9", 259.280, 48.365],
  ["M9", 259.280, 50.365],
  ["M9", 259.280, 52.365],
  ["M9", 259.280, 54.365],
  ["M9", 259.280, 56.365],
  ["M9", 309.280, 40.365],
  ["M9", 309.280, 42.365],
  ["M9", 309.280, 44.365],
  ["M9", 309.280, 46.365],
  ["M9", 309.280, 48.365],
  ["M9", 309.280, 50.365],
  ["M9", 309.280, 52.365],
  ["M9", 309.280, 54.365],
  ["M9", 309.280, 56.365],
  ["M9", 359.280, 40.365],
  ["M9", 359.280, 42.365],
  ["M9", 359.280, 44.365],
  ["M9", 359.280, 46.365],
  ["M9", 359.280, 48.365],
  ["M9", 359.280, 50.365],
  ["M9", 359.280, 52.365],
  ["M9", 359.280, 54.365],
  ["M9", 359.280, 56.365],
  ["M9", 409.280, 40.365],
  ["M9", 409.280, 42.365],
  ["M9", 409.280, 44.365],
  ["M9", 409.280, 46.365],
  ["M9", 409.280, 48.365],
  ["M9", 409.280, 50.365],
  ["M9", 409.280, 52.365],
  ["M9", 409.280, 54.365],
  ["M9", 409.280, 56.365],
  ["M9", 459.280, 40.365],
  ["M9", 459.280, 42.365],
  ["M9", 459.280, 44.365],
  ["M9", 459.280, 46.365],
  ["M9", 459.280, 48.365],
  ["M9", 459.280, 50.365],
  ["M9", 459.280, 52.365],
  ["M9", 459.280, 54.365],
  ["M9", 459.280, 56.365],
  ["M9", 509.280, 40.365],
  ["M9", 509.280, 42.365],
  ["M9", 509.280, 44.365],
  ["M9", 509.280, 46.365],
  ["M9", 509.280, 48.365],
  ["M9", 509.280, 50.365],
  ["M9", 509.280, 52.365],
  ["M9", 509.280, 54.365],
  ["M9", 509.280, 56.365],
  ["M9", 559.280, 40.365],
  ["M9", 559.280, 42.365],
  ["M9", 559.280, 44.365],
  ["M9", 559.280, 46.365],
  ["M9", 559.280, 48.365],
  ["M9", 559.280, 50.365],
  ["M9", 559.280, 52.365],
  ["M9", 559.280, 54.365],
  ["M9", 559.280, 56.365],
  ["M9", 9.280, 90.365],
  ["M9", 9.280, 92.365],
  ["M9", 9.280, 94.365],
  ["M9", 9.280, 96.365],
  ["M9", 9.280, 98.365],
  ["M9", 9.280, 100.365],
  ["M9", 9.280, 102.365],
  ["M9", 9.280, 104.365],
  ["M9", 9.280, 106.365],
  ["M9", 59.280, 90.365],
  ["M9", 59.280, 92.365],
  ["M9", 59.280, 94.365],
  ["M9", 59.280, 96.365],
  ["M9", 59.280, 98.365],
  ["M9", 59.280, 100.365],
  ["M9", 59.280, 102.365],
  ["M9", 59.280, 104.365],
  ["M9", 59.280, 106.365],
  ["M9", 109.280, 90.365],
  ["M9", 109.280, 92.365],
  ["M9", 109.280, 94.365],
  ["M9", 109.280, 96.365],
  ["M9", 109.280, 98.365],
  ["M9", 109.280, 100.365],
  ["M9", 109.280, 102.365],
  ["M9", 109.280, 104.365],
  ["M9", 109.280, 106.365],
  ["M9", 159.280, 90.365],
  ["M9", 159.280, 92.365],
  ["M9", 159.280, 94.365],
  ["M9", 159.280, 96.365],
  ["M9", 159.280, 98.365],
  ["M9", 159.280, 100.365],
  ["M9", 159.280, 102.365],
  ["M9", 159.280, 104.365],
  ["M9", 159.280, 106.365],
  ["M9", 209.280, 90.365],
  ["M9", 209.280, 92.365],
  ["M9", 209.280, 94.365],
  ["M9", 209.280, 96.365],
  ["M9", 209.280, 98.365],
  ["M9", 209.280, 100.365],
  ["M9", 209.280, 102.365],
  ["M9", 209.280, 104.365],
  ["M9", 209.280, 106.365],
  ["M9", 259.280, 90.365],
  ["M9", 259.280, 92.365],
  ["M9", 259.280, 94.365],
  ["M9", 259.280, 96.365],
  ["M9", 259.280, 98.365],
  ["M9", 259.280, 100.365],
  ["M9", 259.280, 102.365],
  ["M9", 259.280, 104.365],
  ["M9", 259.280, 106.365],
  ["M9", 309.280, 90.365],
  ["M9", 309.280, 92.365],
  ["M9", 309.280, 94.365],
  ["M9", 309.280, 96.365],
  ["M9", 309.280, 98.365],
  ["M9", 309.280, 100.365],
  ["M9", 309.280, 102.365],
  ["M9", 309.280, 104.365],
  ["M9", 309.280, 106.365],
  ["M9", 359.280, 90.365],
  ["M9", 359.280, 92.365],
  ["M9", 359.280, 94.365],
  ["M9", 359.280, 96.365],
  ["M9", 359.280, 98.365],
  ["M9", 359.280, 100.365],
  ["M9", 359.280, 102.365],
  ["M9", 359.280, 104.365],
  ["M9", 359.280, 106.365],
  ["M9", 409.280, 90.365],
  ["M9", 409.280, 92.365],
  ["M9", 409.280, 94.365],
  ["M9", 409.280, 96.365],
  ["M9", 409.280, 98.365],
  ["M9", 409.280, 100.365],
  ["M9", 409.280, 102.365],
  ["M9", 409.280, 104.365],
  ["M9", 409.280, 106.365],
  ["M9", 459.280, 90.365],
  ["M9", 459.280, 92.365],
  ["M9", 459.280, 94.365],
  ["M9", 459.280, 96.365],
  ["M9", 459.280, 98.365],
  ["M9", 459.280, 100.365],
  ["M9", 459.280, 102.365],
  ["M9", 459.280, 104.365],
  ["M9", 459.280, 106.365],
  ["M9", 509.280, 90.365],
  ["M9", 509.280, 92.365],
  ["M9", 509.280, 94.365],
  ["M9", 509.280, 96.365],
  ["M9", 509.280, 98.365],
  ["M9", 509.280, 100.365],
  ["M9", 509.280, 102.365],
  ["M9", 509.280, 104.365],
  ["M9", 509.280, 106.365],
  ["M9", 559.280, 90.365],
  ["M9", 559.280, 92.365],
  ["M9", 559.280, 94.365],
  ["M9", 559.280, 96.365],
  ["M9", 559.280, 98.365],
  ["M9", 559.280, 100.365],
  ["M9", 559.280, 102.365],
  ["M9", 559.280, 104.365],
  ["M9", 559.280, 106.365],
  ["M9", 9.280, 140.365],
  ["M9", 9.280, 142.365],
  ["M9", 9.280, 144.365],
  ["M9", 9.280, 146.365],
  ["M9", 9.280, 148.365],
  ["M9", 9.280, 150.365],
  ["M9", 9.280, 152.365],
  ["M9", 9.280, 154.365],
  ["M9", 9.280, 156.365],
  ["M9", 59.280, 140.365],
  ["M9", 59.280, 142.365],
  ["M9", 59.280, 144.365],
  ["M9", 59.280, 146.365],
  ["M9", 59.280, 148.365],
  ["M9", 59.280, 150.365],
  ["M9", 59.280, 152.365],
  ["M9", 59.280, 154.365],
  ["M9", 59.280, 156.365],
  ["M9", 109.280, 140.365],
  ["M9", 109.280, 142.365],
  ["M9", 109.280, 144.365],
  ["M9", 109.280, 146.365],
  ["M9", 109.280, 148.365],
  ["M9", 109.280, 150.365],
  ["M9", 109.280, 152.365],
  ["M9", 109.280, 154.365],
  ["M9", 109.280, 156.365],
  ["M9", 159.280, 140.365],
  ["M9", 159.280, 142.365],
  ["M9", 159.280, 144.365],
  ["M9", 159.280, 146.365],
  ["M9", 159.280, 148.365],
  ["M9", 159.280, 150.365],
  ["M9", 159.280, 152.365],
  ["M9", 159.280, 154.365],
  ["M9", 159.280, 156.365],
  ["M9", 209.280, 140.365],
  ["M9", 209.280, 142.365],
  ["M9", 209.280, 144.365],
  ["M9", 209.280, 146.365],
  ["M9", 209.280, 148.365],
  ["M9", 209.280, 150.365],
  ["M9", 209.280, 152.365],
  ["M9", 209.280, 154.365],
  ["M9", 209.280, 156.365],
  ["M9", 259.280, 140.365],
  ["M9", 259.280, 142.365],
  ["M9", 259.280, 144.365],
  ["M9", 259.280, 146.365],
  ["M9", 259.280, 148.365],
  ["M9", 259.280, 150.365],
  ["M9", 259.280, 152.365],
  ["M9", 259.280, 154.365],
  ["M9", 259.280, 156.365],
  ["M9", 309.280, 140.365],
  ["M9", 309.280, 142.365],
  ["M9", 309.280, 144.365],
  ["M9", 309.280, 146.365],
  ["M9", 309.280, 148.365],
  ["M9", 309.280, 150.365],
  ["M9", 309.280, 152.365],
  ["M9", 309.280, 154.365],
  ["M9", 309.280, 156.365],
  ["M9", 359.280, 140.365],
  ["M9", 359.280, 142.365],
  ["M9", 359.280, 144.365],
  ["M9", 359.280, 146.365],
  ["M9", 359.280, 148.365],
  ["M9", 359.280, 150.365],
  ["M9", 359.280, 152.365],
  ["M9", 359.280, 154.365],
  ["M9", 359.280, 156.365],
  ["M9", 409.280, 140.365],
  ["M9", 409.280, 142.365],
  ["M9", 409.280, 144.365],
  ["M9", 409.280, 146.365],
  ["M9", 409.280, 148.365],
  ["M9", 409.280, 150.365],
  ["M9", 409.280, 152.365],
  ["M9", 409.280, 154.365],
  ["M9", 409.280, 156.365],
  ["M9", 459.280, 140.365],
  ["M9", 459.280, 142.365],
  ["M9", 459.280, 144.365],
  ["M9", 459.280, 146.365],
  ["M9", 459.280, 148.365],
  ["M9", 459.280, 150.365],
  ["M9", 459.280, 152.365],
  ["M9", 459.280, 154.365],
  ["M9", 459.280, 156.365],
  ["M9", 509.280, 140.365],
  ["M9", 509.280, 142.365],
  ["M9", 509.280, 144.365],
  ["M9", 509.280, 146.365],
  ["M9", 509.280, 148.365],
  ["M9", 509.280, 150.365],
  ["M9", 509.280, 152.365],
  ["M9", 509.280, 154.365],
  ["M9", 509.280, 156.365],
  ["M9", 559.280, 140.365],
  ["M9", 559.280, 142.365],
  ["M9", 559.280, 144.365],
  ["M9", 559.280, 146.365],
  ["M9", 559.280, 148.365],
  ["M9", 559.280, 150.365],
  ["M9", 559.280, 152.365],
  ["M9", 559.280, 154.365],
  ["M9", 559.280, 156.365],
  ["M9", 9.280, 190.365],
  ["M9", 9.280, 192.365],
  ["M9", 9.280, 194.365],
  ["M9", 9.280, 196.365],
  ["M9", 9.280, 198.365],
  ["M9", 9.280, 200.365],
  ["M9", 9.280, 202.365],
  ["M9", 9.280, 204.365],
  ["M9", 9.280, 206.365],
  ["M9", 59.280, 190.365],
  ["M9", 59.280, 192.365],
  ["M9", 59.280, 194.365],
  ["M9", 59.280, 196.365],
  ["M9", 59.280, 198.365],
  ["M9", 59.280, 200.365],
  ["M9", 59.280, 202.365],
  ["M9", 59.280, 204.365],
  ["M9", 59.280, 206.365],
  ["M9", 109.280, 190.365],
  ["M9", 109.280, 192.365],
  ["M9", 109.280, 194.365],
  ["M9", 109.280, 196.365],
  ["M9", 109.280, 198.365],
  ["M9", 109.280, 200.365],
  ["M9", 109.280, 202.365],
  ["M9", 109.280, 204.365],
  ["M9", 109.280, 206.365],
  ["M9", 159.280, 190.365],
  ["M9", 159.280, 192.365],
  ["M9", 159.280, 194.365],
  ["M9", 159.280, 196.365],
  ["M9", 159.280, 198.365],
  ["M9", 159.280, 200.365],
  ["M9", 159.280, 202.365],
  ["M9", 159.280, 204.365],
  ["M9", 159.280, 206.365],
  ["M9", 209.280, 190.365],
  ["M9", 209.280, 192.365],
  ["M9", 209.280, 194.365],
  ["M9", 209.280, 196.365],
  ["M9", 209.280, 198.365],
  ["M9", 209.280, 200.365],
  ["M9", 209.280, 202.365],
  ["M9", 209.280, 204.365],
  ["M9", 209.280, 206.365],
  ["M9", 259.280, 190.365],
  ["M9", 259.280, 192.365],
  ["M9", 259.280, 194.365],
  ["M9", 259.280, 196.365],
  ["M9", 259.280, 198.365],
  ["M9", 259.280, 200.365],
  ["M9", 259.280, 202.365],
  ["M9", 259.280, 204.365],
  ["M9", 259.280, 206.365],
  ["M9", 309.280, 190.365],
  ["M9", 309.280, 192.365],
  ["M9", 309.280, 194.365],
  ["M9", 309.280, 196.365],
  ["M9", 309.280, 198.365],
  ["M9", 309.280, 200.365],
  ["M9", 309.280, 202.365],
  ["M9", 309.280, 204.365],
  ["M9", 309.280, 206.365],
  ["M9", 359.280, 190.365],
  ["M9", 359.280, 192.365],
  ["M9", 359.280, 194.365],
  ["M9", 359.280, 196.365],
  ["M9", 359.280, 198.365],
  ["M9", 359.280, 200.365],
  ["M9", 359.280, 202.365],
  ["M9", 359.280, 204.365],
  ["M9", 359.280, 206.365],
  ["M9", 409.280, 190.365],
  ["M9", 409.280, 192.365],
  ["M9", 409.280, 194.365],
  ["M9", 409.280, 196.365],
  ["M9", 409.280, 198.365],
  ["M9", 409.280, 200.365],
  ["M9", 409.280, 202.365],
  ["M9", 409.280, 204.365],
  ["M9", 409.280, 206.365],
  ["M9", 459.280, 190.365],
  ["M9", 459.280, 192.365],
  ["M9", 459.280, 194.365],
  ["M9", 459.280, 196.365],
  ["M9", 459.280, 198.365],
  ["M9", 459.280, 200.365],
  ["M9", 459.280, 202.365],
  ["M9", 459.280, 204.365],
  ["M9", 459.280, 206.365],
  ["M9", 509.280, 190.365],
  ["M9", 509.280, 192.365],
  ["M9", 509.280, 194.365],
  ["M9", 509.280, 196.365],
  ["M9", 509.280, 198.365],
  ["M9", 509.280, 200.365],
  ["M9", 509.280, 202.365],
  ["M9", 509.280, 204.365],
  ["M9", 509.280, 206.365],
  ["M9", 559.280, 190.365],
  ["M9", 559.280, 192.365],
  ["M9", 559.280, 194.365],
  ["M9", 559.280, 196.365],
  ["M9", 559.280, 198.365],
  ["M9", 559.280, 200.365],
  ["M9", 559.280, 202.365],
  ["M9", 559.280, 204.365],
  ["M9", 559.280, 206.365],
  ["M9", 9.280, 240.365],
  ["M9", 9.280, 242.365],
  ["M9", 9.280, 244.365],
  ["M9", 9.280, 246.365],
  ["M9", 9.280, 248.365],
  ["M9", 9.280, 250.365],
  ["M9", 9.280, 252.365],
  ["M9", 9.280, 254.365],
  ["M9", 9.280, 256.365],
  ["M9", 59.280, 240.365],
  ["M9", 59.280, 242.365],
  ["M9", 59.280, 244.365],
  ["M9", 59.280, 246.365],
  ["M9", 59.280, 248.365],
  ["M9", 59.280, 250.365],
  ["M9", 59.280, 252.365],
  ["M9", 59.280, 254.365],
  ["M9", 59.280, 256.365],
  ["M9", 109.280, 240.365],
  ["M9", 109.280, 242.365],
  ["M9", 109.280, 244.365],
  ["M9", 109.280, 246.365],
  ["M9", 109.280, 248.365],
  ["M9", 109.280, 250.365],
  ["M9", 109.280, 252.365],
  ["M9", 109.280, 254.365],
  ["M9", 109.280, 256.365],
  ["M9", 159.280, 240.365],
  ["M9", 159.280, 242.365],
  ["M9", 159.280, 244.365],
  ["M9", 159.280, 246.365],
  ["M9", 159.280, 248.365],
  ["M9", 159.280, 250.365],
  ["M9", 159.280, 252.365],
  ["M9", 159.280, 254.365],
  ["M9", 159.280, 256.365],
  ["M9", 209.280, 240.365],
  ["M9", 209.280, 242.365],
  ["M9", 209.280, 244.365],
  ["M9", 209.280, 246.365],
  ["M9", 209.280, 248.365],
  ["M9", 209.280, 250.365],
  ["M9", 209.280, 252.365],
  ["M9", 209.280, 254.365],
  ["M9", 209.280, 256.365],
  ["M9", 259.280, 240.365],
  ["M9", 259.280, 242.365],
  ["M9", 259.280, 244.365],
  ["M9", 259.280, 246.365],
  ["M9", 259.280, 248.365],
  ["M9", 259.280, 250.365],
  ["M9", 259.280, 252.365],
  ["M9", 259.280, 254.365],
  ["M9", 259.280, 256.365],
  ["M9", 309.280, 240.365],
  ["M9", 309.280, 242.365],
  ["M9", 309.280, 244.365],
  ["M9", 309.280, 246.365],
  ["M9", 309.280, 248.365],
  ["M9", 309.280, 250.365],
  ["M9", 309.280, 252.365],
  ["M9", 309.280, 254.365],
  ["M9", 309.280, 256.365],
  ["M9", 359.280, 240.365],
  ["M9", 359.280, 242.365],
  ["M9", 359.280, 244.365],
  ["M9", 359.280, 246.365],
  ["M9", 359.280, 248.365],
  ["M9", 359.280, 250.365],
  ["M9", 359.280, 252.365],
  ["M9", 359.280, 254.365],
  ["M9", 359.280, 256.365],
  ["M9", 409.280, 240.365],
  ["M9", 409.280, 242.365],
  ["M9", 409.280, 244.365],
  ["M9", 409.280, 246.365],
  ["M9", 409.280, 248.365],
  ["M9", 409.280, 250.365],
  ["M9", 409.280, 252.365],
  ["M9", 409.280, 254.365],
  ["M9", 409.280, 256.365],
  ["M9", 459.280, 240.365],
  ["M9", 459.280, 242.365],
  ["M9", 459.280, 244.365],
  ["M9", 459.280, 246.365],
  ["M9", 459.280, 248.365],
  ["M9", 459.280, 250.365],
  ["M9", 459.280, 252.365],
  ["M9", 459.280, 254.365],
  ["M9", 459.280, 256.365],
  ["M9", 509.280, 240.365],
  ["M9", 509.280, 242.365],
  ["M9", 509.280, 244.365],
  ["M9", 509.280, 246.365],
  ["M9", 509.280, 248.365],
  ["M9", 509.280, 250.365],
  ["M9", 509.280, 252.365],
  ["M9", 509.280, 254.365],
  ["M9", 509.280, 256.365],
  ["M9", 559.280, 240.365],
  ["M9", 559.280, 242.365],
  ["M9", 559.280, 244.365],
  ["M9", 559.280, 246.365],
  ["M9", 559.280, 248.365],
  ["M9", 559.280, 250.365],
  ["M9", 559.280, 252.365],
  ["M9", 559.280, 254.365],
  ["M9", 559.280, 256.365],
]
# VSS: 72 pads in 6 rows
VSS = [
  ["M9", 31.080, 15.365],
  ["M9", 31.080, 17.365],
  ["M9", 31.080, 19.365],
  ["M9", 31.080, 21.365],
  ["M9", 31.080, 23.365],
  ["M9", 31.080, 25.365],
  ["M9", 31.080, 27.365],
  ["M9", 31.080, 29.365],
  ["M9", 31.080, 31.365],
  ["M9", 81.080, 15.365],
  ["M9", 81.080, 17.365],
  ["M9", 81.080, 19.365],
  ["M9", 81.080, 21.365],
  ["M9", 81.080, 23.365],
  ["M9", 81.080, 25.365],
  ["M9", 81.080, 27.365],
  ["M9", 81.080, 29.365],
  ["M9", 81.080, 31.365],
  ["M9", 131.080, 15.365],
  ["M9", 131.080, 17.365],
  ["M9", 131.080, 19.365],
  ["M9", 131.080, 21.365],
  ["M9", 131.080, 23.365],
  ["M9", 131.080, 25.365],
  ["M9", 131.080, 27.365],
  ["M9", 131.080, 29.365],
  ["M9", 131.080, 31.365],
  ["M9", 181.080, 15.365],
  ["M9", 181.080, 17.365],
  ["M9", 181.080, 19.365],
  ["M9", 181.080, 21.365],
  ["M9", 181.080, 23.365],
  ["M9", 181.080, 25.365],
  ["M9", 181.080, 27.365],
  ["M9", 181.080, 29.365],
  ["M9", 181.080, 31.365],
  ["M9", 231.080, 15.365],
  ["M9", 231.080, 17.365],
  ["M9", 231.080, 19.365],
  ["M9", 231.080, 21.365],
  ["M9", 231.080, 23.365],
  ["M9", 231.080, 25.365],
  ["M9", 231.080, 27.365],
  ["M9", 231.080, 29.365],
  ["M9", 231.080, 31.365],
  ["M9", 281.080, 15.365],
  ["M9", 281.080, 17.365],
  ["M9", 281.080, 19.365],
  ["M9", 281.080, 21.365],
  ["M9", 281.080, 23.365],
  ["M9", 281.080, 25.365],
  ["M9", 281.080, 27.365],
  ["M9", 281.080, 29.365],
  ["M9", 281.080, 31.365],
  ["M9", 331.080, 15.365],
  ["M9", 331.080, 17.365],
  ["M9", 331.080, 19.365],
  ["M9", 331.080, 21.365],
  ["M9", 331.080, 23.365],
  ["M9", 331.080, 25.365],
  ["M9", 331.080, 27.365],
  ["M9", 331.080, 29.365],
  ["M9", 331.080, 31.365],
  ["M9", 381.080, 15.365],
  ["M9", 381.080, 17.365],
  ["M9", 381.080, 19.365],
  ["M9", 381.080, 21.365],
  ["M9", 381.080, 23.365],
  ["M9", 381.080, 25.365],
  ["M9", 381.080, 27.365],
  ["M9", 381.080, 29.365],
  ["M9", 381.080, 31.365],
  ["M9", 431.080, 15.365],
  ["M9", 431.080, 17.365],
  ["M9", 431.080, 19.365],
  ["M9", 431.080, 21.365],
  ["M9", 431.080, 23.365],
  ["M9", 431.080, 25.365],
  ["M9", 431.080, 27.365],
  ["M9", 431.080, 29.365],
  ["M9", 431.080, 31.365],
  ["M9", 481.080, 15.365],
  ["M9", 481.080, 17.365],
  ["M9", 481.080, 19.365],
  ["M9", 481.080, 21.365],
  ["M9", 481.080, 23.365],
  ["M9", 481.080, 25.365],
  ["M9", 481.080, 27.365],
  ["M9", 481.080, 29.365],
  ["M9", 481.080, 31.365],
  ["M9", 531.080, 15.365],
  ["M9", 531.080, 17.365],
  ["M9", 531.080, 19.365],
  ["M9", 531.080, 21.365],
  ["M9", 531.080, 23.365],
  ["M9", 531.080, 25.365],
  ["M9", 531.080, 27.365],
  ["M9", 531.080, 29.365],
  ["M9", 531.080, 31.365],
  ["M9", 581.080, 15.365],
  ["M9", 581.080, 17.365],
  ["M9", 581.080, 19.365],
  ["M9", 581.080, 21.365],
  ["M9", 581.080, 23.365],
  ["M9", 581.080, 25.365],
  ["M9", 581.080, 27.365],
  ["M9", 581.080, 29.365],
  ["M9", 581.080, 31.365],
  ["M9", 31.080, 65.365],
  ["M9", 31.080, 67.365],
  ["M9", 31.080, 69.365],
  ["M9", 31.080, 71.365],
  ["M9", 31.080, 73.365],
  ["M9", 31.080, 75.365],
  ["M9", 31.080, 77.365],
  ["M9", 31.080, 79.365],
  ["M9", 31.080, 81.365],
  ["M9", 81.080, 65.365],
  ["M9", 81.080, 67.365],
  ["M9", 81.080, 69.365],
  ["M9", 81.080, 71.365],
  ["M9", 81.080, 73.365],
  ["M9", 81.080, 75.365],
  ["M9", 81.080, 77.365],
  ["M9", 81.080, 79.365],
  ["M9", 81.080, 81.365],
  ["M9", 131.080, 65.365],
  ["M9", 131.080, 67.365],
  ["M9", 131.080, 69.365],
  ["M9", 131.080, 71.365],
  ["M9", 131.080, 73.365],
  ["M9", 131.080, 75.365],
  ["M9", 131.080, 77.365],
  ["M9", 131.080, 79.365],
  ["M9", 131.080, 81.365],
  ["M9", 181.080, 65.365],
  ["M9", 181.080, 67.365],
  ["M9", 181.080, 69.365],
  ["M9", 181.080, 71.365],
  ["M9", 181.080, 73.365],
  ["M9", 181.080, 75.365],
  ["M9", 181.080, 77.365],
  ["M9", 181.080, 79.365],
  ["M9", 181.080, 81.365],
  ["M9", 231.080, 65.365],
  ["M9", 231.080, 67.365],
  ["M9", 231.080, 69.365],
  ["M9", 231.080, 71.365],
  ["M9", 231.080, 73.365],
  ["M9", 231.080, 75.365],
  ["M9", 231.080, 77.365],
  ["M9", 231.080, 79.365],
  ["M9", 231.080, 81.365],
  ["M9", 281.080, 65.365],
  ["M9", 281.080, 67.365],
  ["M9", 281.080, 69.365],
  ["M9", 281.080, 71.365],
  ["M9", 281.080, 73.365],
  ["M9", 281.080, 75.365],
  ["M9", 281.080, 77.365],
  ["M9", 281.080, 79.365],
  ["M9", 281.080, 81.365],
  ["M9", 331.080, 65.365],
  ["M9", 331.080, 67.365],
  ["M9", 331.080, 69.365],
  ["M9", 331.080, 71.365],
  ["M9", 331.080, 73.365],
  ["M9", 331.080, 75.365],
  ["M9", 331.080, 77.365],
  ["M9", 331.080, 79.365],
  ["M9", 331.080, 81.365],
  ["M9", 381.080, 65.365],
  ["M9", 381.080, 67.365],
  ["M9", 381.080, 69.365],
  ["M9", 381.080, 71.365],
  ["M9", 381.080, 73.365],
  ["M9", 381.080, 75.365],
  ["M9", 381.080, 77.365],
  ["M9", 381.080, 79.365],
  ["M9", 381.080, 81.365],
  ["M9", 431.080, 65.365],
  ["M9", 431.080, 67.365],
  ["M9", 431.080, 69.365],
  ["M9", 431.080, 71.365],
  ["M9", 431.080, 73.365],
  ["M9", 431.080, 75.365],
  ["M9", 431.080, 77.365],
  ["M9", 431.080, 79.365],
  ["M9", 431.080, 81.365],
  ["M9", 481.080, 65.365],
  ["M9", 481.080, 67.365],
  ["M9", 481.080, 69.365],
  ["M9", 481.080, 71.365],
  ["M9", 481.080, 73.365],
  ["M9", 481.080, 75.365],
  ["M9", 481.080, 77.365],
  ["M9", 481.080, 79.365],
  ["M9", 481.080, 81.365],
  ["M9", 531.080, 65.365],
  ["M9", 531.080, 67.365],
  ["M9", 531.080, 69.365],
  ["M9", 531.080, 71.365],
  ["M9", 531.080, 73.365],
  ["M9", 531.080, 75.365],
  ["M9", 531.080, 77.365],
  ["M9", 531.080, 79.365],
  ["M9", 531.080, 81.365],
  ["M9", 581.080, 65.365],
  ["M9", 581.080, 67.365],
  ["M9", 581.080, 69.365],
  ["M9", 581.080, 71.365],
  ["M9", 581.080, 73.365],
  ["M9", 581.080, 75.365],
  ["M9", 581.080, 77.365],
  ["M9", 581.080, 79.365],
  ["M9", 581.080, 81.365],
  ["M9", 31.080, 115.365],
  ["M9", 31.080, 117.365],
  ["M9", 31.080, 119.365],
  ["M9", 31.080, 121.365],
  ["M9", 31.080, 123.365],
  ["M9", 31.080, 125.365],
  ["M9", 31.080, 127.365],
  ["M9", 31.080, 129.365],
  ["M9", 31.080, 131.365],
  ["M9", 81.080, 115.365],
  ["M9", 81.080, 117.365],
  ["M9", 81.080, 119.365],
  ["M9", 81.080, 121.365],
  ["M9", 81.080, 123.365],
  ["M9", 81.080, 125.365],
  ["M9", 81.080, 127.365],
  ["M9", 81.080, 129.365],
  ["M9", 81.080, 131.365],
  ["M9", 131.080, 115.365],
  ["M9", 131.080, 117.365],
  ["M9", 131.080, 119.365],
  ["M9", 131.080, 121.365],
  ["M9", 131.080, 123.365],
  ["M9", 131.080, 125.365],
  ["M9", 131.080, 127.365],
  ["M9", 131.080, 129.365],
  ["M9", 131.080, 131.365],
  ["M9", 181.080, 115.365],
  ["M9", 181.080, 117.365],
  ["M9", 181.080, 119.365],
  ["M9", 181.080, 121.365],
  ["M9", 181.080, 123.365],
  ["M9", 181.080, 125.365],
  ["M9", 181.080, 127.365],
  ["M9", 181.080, 129.365],
  ["M9", 181.080, 131.365],
  ["M9", 231.080, 115.365],
  ["M9", 231.080, 117.365],
  ["M9", 231.080, 119.365],
  ["M9", 231.080, 121.365],
  ["M9", 231.080, 123.365],
  ["M9", 231.080, 125.365],
  ["M9", 231.080, 127.365],
  ["M9", 231.080, 129.365],
  ["M9", 231.080, 131.365],
  ["M9", 281.080, 115.365],
  ["M9", 281.080, 117.365],
  ["M9", 281.080, 119.365],
  ["M9", 281.080, 121.365],
  ["M9", 281.080, 123.365],
  ["M9", 281.080, 125.365],
  ["M9", 281.080, 127.365],
  ["M9", 281.080, 129.365],
  ["M9", 281.080, 131.365],
  ["M9", 331.080, 115.365],
  ["M9", 331.080, 117.365],
  ["M9", 331.080, 119.365],
  ["M9", 331.080, 121.365],
  ["M9", 331.080, 123.365],
  ["M9", 331.080, 125.365],
  ["M9", 331.080, 127.365],
  ["M9", 331.080, 129.365],
  ["M9", 331.080, 131.365],
  ["M9", 381.080, 115.365],
  ["M9", 381.080, 117.365],
  ["M9", 381.080, 119.365],
  ["M9", 381.080, 121.365],
  ["M9", 381.080, 123.365],
  ["M9", 381.080, 125.365],
  ["M9", 381.080, 127.365],
  ["M9", 381.080, 129.365],
  ["M9", 381.080, 131.365],
  ["M9", 431.080, 115.365],
  ["M9", 431.080, 117.365],
  ["M9", 431.080, 119.365],
  ["M9", 431.080, 121.365],
  ["M9", 431.080, 123.365],
  ["M9", 431.080, 125.365],
  ["M9", 431.080, 127.365],
  ["M9", 431.080, 129.365],
  ["M9", 431.080, 131.365],
  ["M9", 481.080, 115.365],
  ["M9", 481.080, 117.365],
  ["M9", 481.080, 119.365],
  ["M9", 481.080, 121.365],
  ["M9", 481.080, 123.365],
  ["M9", 481.080, 125.365],
  ["M9", 481.080, 127.365],
  ["M9", 481.080, 129.365],
  ["M9", 481.080, 131.365],
  ["M9", 531.080, 115.365],
  ["M9", 531.080, 117.365],
  ["M9", 531.080, 119.365],
  ["M9", 531.080, 121.365],
  ["M9", 531.080, 123.365],
  ["M9", 531.080, 125.365],
  ["M9", 531.080, 127.365],
  ["M9", 531.080, 129.365],
  ["M9", 531.080, 131.365],
  ["M9", 581.080, 115.365],
  ["M9", 581.080, 117.365],
  ["M9", 581.080, 119.365],
  ["M9", 581.080, 121.365],
  ["M9", 581.080, 123.365],
  ["M9", 581.080, 125.365],
  ["M9", 581.080, 127.365],
  ["M9", 581.080, 129.365],
  ["M9", 581.080, 131.365],
  ["M9", 31.080, 165.365],
  ["M9", 31.080, 167.365],
  ["M9", 31.080, 169.365],
  ["M9", 31.080, 171.365],
  ["M9", 31.080, 173.365],
  ["M9", 31.080, 175.365],
  ["M9", 31.080, 177.365],
  ["M9", 31.080, 179.365],
  ["M9", 31.080, 181.365],
  ["M9", 81.080, 165.365],
  ["M9", 81.080, 167.365],
  ["M9", 81.080, 169.365],
  ["M9", 81.080, 171.365],
  ["M9", 81.080, 173.365],
  ["M9", 81.080, 175.365],
  ["M9", 81.080, 177.365],
  ["M9", 81.080, 179.365],
  ["M9", 81.080, 181.365],
  ["M9", 131.080, 165.365],
  ["M9", 131.080, 167.365],
  ["M9", 131.080, 169.365],
  ["M9", 131.080, 171.365],
  ["M9", 131.080, 173.365],
  ["M9", 131.080, 175.365],
  ["M9", 131.080, 177.365],
  ["M9", 131.080, 179.365],
  ["M9", 131.080, 181.365],
  ["M9", 181.080, 165.365],
  ["M9", 181.080, 167.365],
  ["M9", 181.080, 169.365],
  ["M9", 181.080, 171.365],
  ["M9", 181.080, 173.365],
  ["M9", 181.080, 175.365],
  ["M9", 181.080, 177.365],
  ["M9", 181.080, 179.365],
  ["M9", 181.080, 181.365],
  ["M9", 231.080, 165.365],
  ["M9", 231.080, 167.365],
  ["M9", 231.080, 169.365],
  ["M9", 231.080, 171.365],
  ["M9", 231.080, 173.365],
  ["M9", 231.080, 175.365],
  ["M9", 231.080, 177.365],
  ["M9", 231.080, 179.365],
  ["M9", 231.080, 181.365],
  ["M9", 281.080, 165.365],
  ["M9", 281.080, 167.365],
  ["M9", 281.080, 169.365],
  ["M9", 281.080, 171.365],
  ["M9", 281.080, 173.365],
  ["M9", 281.080, 175.365],
  ["M9", 281.080, 177.365],
  ["M9", 281.080, 179.365],
  ["M9", 281.080, 181.365],
  ["M9", 331.080, 165.365],
  ["M9", 331.080, 167.365],
  ["M9", 331.080, 169.365],
  ["M9", 331.080, 171.365],
  ["M9", 331.080, 173.365],
  ["M9", 331.080, 175.365],
  ["M9", 331.080, 177.365],
  ["M9", 331.080, 179.365],
  ["M9", 331.080, 181.365],
  ["M9", 381.080, 165.365],
  ["M9", 381.080, 167.365],
  ["M9", 381.080, 169.365],
  ["M9", 381.080, 171.365],
  ["M9", 381.080, 173.365],
  ["M9", 381.080, 175.365],
  ["M9", 381.080, 177.365],
  ["M9", 381.080, 179.365],
  ["M9", 381.080, 181.365],
  ["M9", 431.080, 165.365],
  ["M9", 431.080, 167.365],
  ["M9", 431.080, 169.365],
  ["M9", 431.080, 171.365],
  ["M9", 431.080, 173.365],
  ["M9", 431.080, 175.365],
  ["M9", 431.080, 177.365],
  ["M9", 431.080, 179.365],
  ["M9", 431.080, 181.365],
  ["M9", 481.080, 165.365],
  ["M9", 481.080, 167.365],
  ["M9", 481.080, 169.365],
  ["M9", 481.080, 171.365],
  ["M9", 481.080, 173.365],
  ["M9", 481.080, 175.365],
  ["M9", 481.080, 177.365],
  ["M9", 481.080, 179.365],
  ["M9", 481.080, 181.365],
  ["M9", 531.080, 165.365],
  ["M9", 531.080, 167.365],
  ["M9", 531.080, 169.365],
  ["M9", 531.080, 171.365],
  ["M9", 531.080, 173.365],
  ["M9", 531.080, 175.365],
  ["M9", 531.080, 177.365],
  ["M9", 531.080, 179.365],
  ["M9", 531.080, 181.365],
  ["M9", 581.080, 165.365],
  ["M9", 581.080, 167.365],
  ["M9", 581.080, 169.365],
  ["M9", 581.080, 171.365],
  ["M9", 581.080, 173.365],
  ["M9", 581.080, 175.365],
  ["M9", 581.080, 177.365],
  ["M9", 581.080, 179.365],
  ["M9", 581.080, 181.365],
  ["M9", 31.080, 215.365],
  ["M9", 31.080, 217.365],
  ["M9", 31.080, 219.365],
  ["M9", 31.080, 221.365],
  ["M9", 31.080, 223.365],
  ["M9", 31.080, 225.365],
  ["M9", 31.080, 227.365],
  ["M9", 31.080, 229.365],
  ["M9", 31.080, 231.365],
  ["M9", 81.080, 215.365],
  ["M9", 81.080, 217.365],
  ["M9", 81.080, 219.365],
  ["M9", 81.080, 221.365],
  ["M9", 81.080, 223.365],
  ["M9", 81.080, 225.365],
  ["M9", 81.080, 227.365],
  ["M9", 81.080, 229.365],
  ["M9", 81.080, 231.365],
  ["M9", 131.080, 215.365],
  ["M9", 131.080, 217.365],
  ["M9", 131.080, 219.365],
  ["M9", 131.080, 221.365],
  ["M9", 131.080, 223.365],
  ["M9", 131.080, 225.365],
  ["M9", 131.080, 227.365],
  ["M9", 131.080, 229.365],
  ["M9", 131.080, 231.365],
  ["M9", 181.080, 215.365],
  ["M9", 181.080, 217.365],
  ["M9", 181.080, 219.365],
  ["M9", 181.080, 221.365],
  ["M9", 181.080, 223.365],
  ["M9", 181.080, 225.365],
  ["M9", 181.080, 227.365],
  ["M9", 181.080, 229.365],
  ["M9", 181.080, 231.365],
  ["M9", 231.080, 215.365],
  ["M9", 231.080, 217.365],
  ["M9", 231.080, 219.365],
  ["M9", 231.080, 221.365],
  ["M9", 231.080, 223.365],
  ["M9", 231.080, 225.365],
  ["M9", 231.080, 227.365],
  ["M9", 231.080, 229.365],
  ["M9", 231.080, 231.365],
  ["M9", 281.080, 215.365],
  ["M9", 281.080, 217.365],
  ["M9", 281.080, 219.365],
  ["M9", 281.080, 221.365],
  ["M9", 281.080, 223.365],
  ["M9", 281.080, 225.365],
  ["M9", 281.080, 227.365],
  ["M9", 281.080, 229.365],
  ["M9", 281.080, 231.365],
  ["M9", 331.080, 215.365],
  ["M9", 331.080, 217.365],
  ["M9", 331.080, 219.365],
  ["M9", 331.080, 221.365],
  ["M9", 331.080, 223.365],
  ["M9", 331.080, 225.365],
  ["M9", 331.080, 227.365],
  ["M9", 331.080, 229.365],
  ["M9", 331.080, 231.365],
  ["M9", 381.080, 215.365],
  ["M9", 381.080, 217.365],
  ["M9", 381.080, 219.365],
  ["M9", 381.080, 221.365],
  ["M9", 381.080, 223.365],
  ["M9", 381.080, 225.365],
  ["M9", 381.080, 227.365],
  ["M9", 381.080, 229.365],
  ["M9", 381.080, 231.365],
  ["M9", 431.080, 215.365],
  ["M9", 431.080, 217.365],
  ["M9", 431.080, 219.365],
  ["M9", 431.080, 221.365],
  ["M9", 431.080, 223.365],
  ["M9", 431.080, 225.365],
  ["M9", 431.080, 227.365],
  ["M9", 431.080, 229.365],
  ["M9", 431.080, 231.365],
  ["M9", 481.080, 215.365],
  ["M9", 481.080, 217.365],
  ["M9", 481.080, 219.365],
  ["M9", 481.080, 221.365],
  ["M9", 481.080, 223.365],
  ["M9", 481.080, 225.365],
  ["M9", 481.080, 227.365],
  ["M9", 481.080, 229.365],
  ["M9", 481.080, 231.365],
  ["M9", 531.080, 215.365],
  ["M9", 531.080, 217.365],
  ["M9", 531.080, 219.365],
  ["M9", 531.080, 221.365],
  ["M9", 531.080, 223.365],
  ["M9", 531.080, 225.365],
  ["M9", 531.080, 227.365],
  ["M9", 531.080, 229.365],
  ["M9", 531.080, 231.365],
  ["M9", 581.080, 215.365],
  ["M9", 581.080, 217.365],
  ["M9", 581.080, 219.365],
  ["M9", 581.080, 221.365],
  ["M9", 581.080, 223.365],
  ["M9", 581.080, 225.365],
  ["M9", 581.080, 227.365],
  ["M9", 581.080, 229.365],
  ["M9", 581.080, 231.365],
  ["M9", 31.080, 265.365],
  ["M9", 31.080, 267.365],
  ["M9", 31.080, 269.365],
  ["M9", 31.080, 271.365],
  ["M9", 31.080, 273.365],
  ["M9", 31.080, 275.365],
  ["M9", 31.080, 277.365],
  ["M9", 31.080, 279.365],
  ["M9", 31.080, 281.365],
  ["M9", 81.080, 265.365],
  ["M9", 81.080, 267.365],
  ["M9", 81.080, 269.365],
  ["M9", 81.080, 271.365],
  ["M9", 81.080, 273.365],
  ["M9", 81.080, 275.365],
  ["M9", 81.080, 277.365],
  ["M9", 81.080, 279.365],
  ["M9", 81.080, 281.365],
  ["M9", 131.080, 265.365],
  ["M9", 131.080, 267.365],
  ["M9", 131.080, 269.365],
  ["M9", 131.080, 271.365],
  ["M9", 131.080, 273.365],
  ["M9", 131.080, 275.365],
  ["M9", 131.080, 277.365],
  ["M9", 131.080, 279.365],
  ["M9", 131.080, 281.365],
  ["M9", 181.080, 265.365],
  ["M9", 181.080, 267.365],
  ["M9", 181.080, 269.365],
  ["M9", 181.080, 271.365],
  ["M9", 181.080, 273.365],
  ["M9", 181.080, 275.365],
  ["M9", 181.080, 277.365],
  ["M9", 181.080, 279.365],
  ["M9", 181.080, 281.365],
  ["M9", 231.080, 265.365],
  ["M9", 231.080, 267.365],
  ["M9", 231.080, 269.365],
  ["M9", 231.080, 271.365],
  ["M9", 231.080, 273.365],
  ["M9", 231.080, 275.365],
  ["M9", 231.080, 277.365],
  ["M9", 231.080, 279.365],
  ["M9", 231.080, 281.365],
  ["M9", 281.080, 265.365],
  ["M9", 281.080, 267.365],
  ["M9", 281.080, 269.365],
  ["M9", 281.080, 271.365],
  ["M9", 281.080, 273.365],
  ["M9", 281.080, 275.365],
  ["M9", 281.080, 277.365],
  ["M9", 281.080, 279.365],
  ["M9", 281.080, 281.365],
  ["M9", 331.080, 265.365],
  ["M9", 331.080, 267.365],
  ["M9", 331.080, 269.365],
  ["M9", 331.080, 271.365],
  ["M9", 331.080, 273.365],
  ["M9", 331.080, 275.365],
  ["M9", 331.080, 277.365],
  ["M9", 331.080, 279.365],
  ["M9", 331.080, 281.365],
  ["M9", 381.080, 265.365],
  ["M9", 381.080, 267.365],
  ["M9", 381.080, 269.365],
  ["M9", 381.080, 271.365],
  ["M9", 381.080, 273.365],
  ["M9", 381.080, 275.365],
  ["M9", 381.080, 277.365],
  ["M9", 381.080, 279.365],
  ["M9", 381.080, 281.365],
  ["M9", 431.080, 265.365],
  ["M9", 431.080, 267.365],
  ["M9", 431.080, 269.365],
  ["M9", 431.080, 271.365],
  ["M9", 431.080, 273.365],
  ["M9", 431.080, 275.365],
  ["M9", 431.080, 277.365],
  ["M9", 431.080, 279.365],
  ["M9", 431.080, 281.365],
  ["M9", 481.080, 265.365],
  ["M9", 481.080, 267.365],
  ["M9", 481.080, 269.365],
  ["M9", 481.080, 271.365],
  ["M9", 481.080, 273.365],
  ["M9", 481.080, 275.365],
  ["M9", 481.080, 277.365],
  ["M9", 481.080, 279.365],
  ["M9", 481.080, 281.365],
  ["M9", 531.080, 265.365],
  ["M9", 531.080, 267.365],
  ["M9", 531.080, 269.365],
  ["M9", 531.080, 271.365],
  ["M9", 531.080, 273.365],
  ["M9", 531.080, 275.365],
  ["M9", 531.080, 277.365],
  ["M9", 531.080, 279.365],
  ["M9", 531.080, 281.365],
  ["M9", 581.080, 265.365],
  ["M9", 581.080, 267.365],
  ["M9", 581.080, 269.365],
  ["M9", 581.080, 271.365],
  ["M9", 581.080, 273.365],
  ["M9", 581.080, 275.365],
  ["M9", 581.080, 277.365],
  ["M9", 581.080, 279.365],
  ["M9", 581.080, 281.365],
]
# <<< bump feed points
