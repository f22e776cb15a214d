# =============================================================================
# settings.mk
# Layout settings by stage and level
# =============================================================================
# Names follow OpenROAD's flow variables. A setting LEVEL.NAME reaches the
# stage scripts of LEVEL as the environment variable NAME.

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
iqe_lane.ASAP7_USE_VT          = LVT
iqe_lane.DONT_USE_CELLS        = *DFFHQx4* *DFFLQx4* *DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*
iqe_top.ASAP7_USE_VT           = LVT
# The DC clock gates load the clock with 6.17 fF against 2.27 fF of the
# others, and in idle the top's trunk still drives every gate's clock pin.
iqe_top.DONT_USE_CELLS         = *DFFHQx4* *DFFLQx4* *DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outlines are those of RTL freeze. The lane's core was sized for a
# starting utilization of 52% (cells with flops at their scan size, and
# macros, over the core) at 1.1 times as wide as high, so that eight lanes and
# the spine form a 2:1 die. The floorplan check reports the utilization that
# the outline now gives against CORE_UTILIZATION.
iqe_lane.DIE_AREA              = 0 0 140.238 127.980
iqe_lane.CORE_AREA             = 1.08 1.08 139.158 126.900
iqe_lane.CORE_UTILIZATION      = 52
iqe_lane.PLACE_SITE            = asap7sc7p5t
iqe_lane.MACRO_STACK_GAP       = 1.08
iqe_lane.MACRO_CHANNEL         = 6.48
iqe_lane.MACRO_PIN_CHANNEL     = 3.0
iqe_lane.MACRO_ROWS_HALO_X     = 0.54
iqe_lane.MACRO_ROWS_HALO_Y     = 0.54
iqe_lane.TAPCELL_DISTANCE      = 25
iqe_lane.IO_PLACER_H           = M4
iqe_lane.IO_PLACER_V           = M5

iqe_top.DIE_AREA               = 0 0 593.568 296.730
iqe_top.CORE_AREA              = 1.08 1.08 592.488 295.650
iqe_top.LANE_CHANNEL           = 10
iqe_top.PLACE_SITE             = asap7sc7p5t
iqe_top.MACRO_ROWS_HALO_X      = 0.54
iqe_top.MACRO_ROWS_HALO_Y      = 0.54
iqe_top.TAPCELL_DISTANCE       = 25
iqe_top.IO_PLACER_H            = M4 M6
iqe_top.IO_PLACER_V            = M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
iqe_lane.PDN_PIN_LAYER         = M6

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
iqe_lane.PLACE_DENSITY         = 0.62
iqe_lane.SCAN_CHAINS           = clk:0:8
iqe_top.PLACE_DENSITY          = 0.60
# Each column's fence reaches this far past its lane pins, and a channel of
# this width is left free between two fences of the spine units.
iqe_top.SPINE_FENCE_MARGIN     = 10
iqe_top.SPINE_FENCE_CHANNEL    = 4
iqe_top.SCAN_CHAINS            = clk:64:4 reg_clk:68:1
iqe_top.SCAN_SYNC_FIRST        = *first_stage*

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Flat timing, one corner a session, reads every lane endpoint's hold within
# 0.04 ps of the lane alone (specification, 8.10), so both levels keep 2 ps
# for rounding and extraction. The tree is built at SS, where 60 ps at the
# register pins lands under 46 ps at TT, and the tree stage holds the clock
# pins of gates and macros to 48 ps at TT (specification, 8.10).
iqe_lane.HOLD_SLACK_MARGIN     = 2
iqe_lane.CTS_MAX_SKEW          = 30
iqe_lane.CTS_MAX_SLEW          = 60
iqe_top.HOLD_SLACK_MARGIN      = 2
iqe_top.CTS_MAX_SKEW           = 30
iqe_top.CTS_MAX_SLEW           = 60
iqe_lane.CLOCK_PIN_SLEW        = 48
iqe_top.CLOCK_PIN_SLEW         = 48
# The ingress input stage is clocked no later than the mean register
# arrival that the s_axis input delays count from (specification, 8.12).
iqe_top.EARLY_CLOCK_PORTS      = s_axis_*
iqe_top.EARLY_CLOCK_LEAD       = 0
iqe_top.EARLY_CLOCK_FANOUT     = 24
iqe_top.EARLY_CLOCK_SHORTFALL  = 4
iqe_top.EARLY_CLOCK_PORT_CELL  = HB3xp67

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------
iqe_lane.ECO_SETUP_MARGIN      = 0
iqe_top.ECO_SETUP_MARGIN       = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
iqe_lane.MIN_ROUTING_LAYER     = M2
iqe_lane.MAX_ROUTING_LAYER     = M6
iqe_lane.MIN_CLK_ROUTING_LAYER = M4
iqe_lane.ROUTING_LAYER_ADJUSTMENT = 0.25
iqe_lane.ROUTE_SLACK_FLOOR     = -25
iqe_top.MIN_ROUTING_LAYER      = M2
iqe_top.MAX_ROUTING_LAYER      = M7
iqe_top.MIN_CLK_ROUTING_LAYER  = M4
iqe_top.ROUTING_LAYER_ADJUSTMENT = 0.25
iqe_top.ROUTE_SLACK_FLOOR      = -25
