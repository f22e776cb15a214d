# =============================================================================
# iqe_top.toml
# Sign-off configuration of the top level
# =============================================================================
include  = "signoff/iqe_top.limits.toml"
design   = "designs/iqe_top.json"
patience = 3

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
# Hardened lane and memories
# -----------------------------------------------------------------------------
[[macro]]
name = "iqe_lane"
lef  = "build/iqe_lane/abstract/iqe_lane.lef"
gds  = "build/iqe_lane/final.gds"
lib  = { slow = "build/iqe_lane/abstract/iqe_lane_slow.lib", fast = "build/iqe_lane/abstract/iqe_lane_fast.lib", typical = "build/iqe_lane/abstract/iqe_lane_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["mem/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["mem/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after placement"
