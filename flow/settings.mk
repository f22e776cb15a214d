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
# Which buffers between the scan ports and the placement stitch's chain ends
# the chains keep once restitched along the tree (flow/scan_restitch.tcl).
# The lane's ends lie within 150 um of their ports behind at most three
# buffers (run 024), and its layout stays as signed off in run 023.
iqe_lane.SCAN_END_BUFFERS       = chain
iqe_top.PLACE_DENSITY          = 0.60
# Each column's fence reaches this far past its lane pins, and a channel of
# this width is left free between two fences of the spine units.
iqe_top.SPINE_FENCE_MARGIN     = 10
iqe_top.SPINE_FENCE_CHANNEL    = 4
iqe_top.SCAN_CHAINS            = clk:64:4 reg_clk:68:1
iqe_top.SCAN_END_BUFFERS        = port
iqe_top.SCAN_SYNC_FIRST        = *first_stage*

# -----------------------------------------------------------------------------
# Clock tree and repair
# -----------------------------------------------------------------------------
# Hold is repaired at FF to S + X (specification, 8.10). S is the largest
# hold slack that the flow reads and sign-off does not, over each level's
# 500 worst endpoints in both modes: 3.93 ps at the lane (memory inputs) and
# 5.63 ps at the top (ingress input stage) in run 018. X is the hold that
# the crosstalk bound takes at FF, with same-direction neighbours counted as
# no coupling: 3.76 ps at the lane (memory inputs) and 2.25 ps at the top
# over every net class but the ingress bus, which is ruled apart (rules
# stage). Each sum is rounded up to a picosecond: 7.69 and 7.88 ps give 8.
# The tree is built at SS, where 60 ps at the register pins lands under
# 46 ps at TT, and the tree stage holds the clock pins of gates and macros
# to 48 ps at TT (specification, 8.10).
iqe_lane.HOLD_SLACK_MARGIN     = 8
iqe_lane.CTS_MAX_SKEW          = 30
iqe_lane.CTS_MAX_SLEW          = 60
iqe_lane.CLOCK_WIRE_LAYER      = M5
iqe_top.HOLD_SLACK_MARGIN      = 8
iqe_top.CTS_MAX_SKEW           = 30
# The top's tree is built from BUFx8 and BUFx12 alone, at a 50 ps aim: with
# BUFx4 in the list the builder drove 300 um trunk branches from BUFx4 cells
# at 68 to 85 ps of slew at SS, and those branches came out 40 to 60 ps late
# after routing (run 018). Of the aims tried (specification, section 8.10)
# 50 ps gave the least skew at SS with the lanes' views of this release.
iqe_top.CTS_MAX_SLEW           = 50
iqe_top.CTS_BUF_SIZES          = BUFx8 BUFx12
# Clock wires are priced on this layer until they are routed. The router
# lays the top's trunk mostly on M6, and priced on M5 the long east
# branches came out about 20 ps ahead of the west ones, which the tree
# balances with buffer chains whose delay routing does not change (run 021).
iqe_top.CLOCK_WIRE_LAYER       = M6
iqe_lane.CLOCK_PIN_SLEW        = 48
iqe_top.CLOCK_PIN_SLEW         = 48
# The ingress input stage is clocked no later than the mean register
# arrival that the s_axis input delays count from (specification, 8.12).
iqe_top.EARLY_CLOCK_PORTS      = s_axis_*
iqe_top.EARLY_CLOCK_LEAD       = 0
iqe_top.EARLY_CLOCK_FANOUT     = 24
# The stage's input paths are let in 10 ps under the 8 ps hold margin, no
# worse than -2 ps as with release 1.2's margin of 2 ps, and the repair makes
# up the rest: each level further up the tree costs the station bus stage's
# registers delay cells of their own.
iqe_top.EARLY_CLOCK_SHORTFALL  = 10
iqe_top.INGRESS_BUS_FROM       = u_ingress.u_input.out_*
# The slowest delay cell of the kit buffers each s_axis port, so that the
# stage needs less lead on the stations that capture it.
iqe_top.EARLY_CLOCK_PORT_CELL  = HB4xp67

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------
iqe_lane.ECO_SETUP_MARGIN      = 0
iqe_top.ECO_SETUP_MARGIN       = 0
# Hold buffers that keep more than their delay plus the hold margin and the
# guard are taken out of the routed top (flow/eco.tcl). The lane's layout
# stays as signed off in run 023.
iqe_lane.HOLD_TRIM             = off
iqe_lane.HOLD_TRIM_GUARD       = 2
iqe_top.HOLD_TRIM              = on
iqe_top.HOLD_TRIM_GUARD        = 2

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
iqe_lane.MIN_ROUTING_LAYER     = M2
iqe_lane.MAX_ROUTING_LAYER     = M6
iqe_lane.MIN_CLK_ROUTING_LAYER = M4
iqe_lane.ROUTING_LAYER_ADJUSTMENT = 0.25
# Global route stops on a hold miss deeper than ROUTE_HOLD_FLOOR. Its
# estimate read hold WNS 5.7 ps worse (lane) and 9.3 ps better (top) than
# the extracted routes did in run 018, so -25 ps lies beyond twice the
# largest error and stops only a gross miss.
iqe_lane.ROUTE_SLACK_FLOOR     = -25
iqe_lane.ROUTE_HOLD_FLOOR      = -25
iqe_top.MIN_ROUTING_LAYER      = M2
iqe_top.MAX_ROUTING_LAYER      = M7
iqe_top.MIN_CLK_ROUTING_LAYER  = M4
iqe_top.ROUTING_LAYER_ADJUSTMENT = 0.25
iqe_top.ROUTE_SLACK_FLOOR      = -25
iqe_top.ROUTE_HOLD_FLOOR       = -25
