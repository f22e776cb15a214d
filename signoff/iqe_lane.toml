# =============================================================================
# iqe_lane.toml
# Sign-off configuration of the lane partition
# =============================================================================
include = "signoff/iqe_lane.limits.toml"
design  = "designs/iqe_lane.json"

[files]
synth = "build/iqe_lane/synth.v"
def   = "build/iqe_lane/final.def"
gds   = "build/iqe_lane/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/iqe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/iqe_lane.shift.sdc"]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# The top keeps 40% of the period on each side of every lane port, counted
# from the lane's mean clock arrival. The top's station and merge drive the
# lane pins through buffers of this size.
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4
against    = "mean"

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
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

# -----------------------------------------------------------------------------
# Committed hand-off views
# -----------------------------------------------------------------------------
# make views copies them from the hand-off folder that make handoff builds
[[rebuilt]]
committed = "views/iqe_lane.lef"
built     = "build/handoff/iqe_lane/iqe_lane.lef"

[[rebuilt]]
committed = "views/iqe_lane_*.lib"
built     = "build/handoff/iqe_lane/iqe_lane_*.lib"

[[rebuilt]]
committed = "views/iqe_lane.*.sdc"
built     = "build/handoff/iqe_lane/iqe_lane.*.sdc"
