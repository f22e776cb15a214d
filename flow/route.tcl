# =============================================================================
# route.tcl
# Global route, repair on its wires and detailed route
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [flow_setting FLOW_HOOKS]

load_corners 1
repair_to_limits
set reports [flow_setting FLOW_REPORTS]
set out     [flow_setting FLOW_OUT]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set bottom [flow_setting MIN_ROUTING_LAYER]
set top    [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [flow_setting MIN_CLK_ROUTING_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [flow_setting ROUTING_LAYER_ADJUSTMENT]

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------
# The router stops on overflow, so no congested route reaches detailed routing
# Hold is left to the repair on extracted parasitics. The estimate from the
# global routes put the top's clock tree 40 to 95 ps late and spread its
# leaves, and the hold buffers that it called for on the spine were not
# needed once the wires were extracted (run 015).
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

stage_summary global_route
write_db  ${out}_global.odb
write_def ${out}_global.def

# Setup that misses by more than the floor is mended before detailed routing.
# Hold is repaired on the extracted parasitics, and stops the stage only
# below a floor that the estimate's error leaves room for
# (ROUTE_HOLD_FLOOR, flow settings).
lassign [corner_slack slow max] setup_wns setup_tns
lassign [corner_slack fast min] hold_wns hold_tns
puts [format "route: at global route setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps (fast)" \
    $setup_wns $setup_tns $hold_wns]
set floor [flow_setting ROUTE_SLACK_FLOOR]
if {$setup_wns < $floor} {
    error "route: setup slack at global route is below $floor ps"
}
set hold_floor [flow_setting ROUTE_HOLD_FLOOR]
if {$hold_wns < $hold_floor} {
    error "route: hold slack at global route is below $hold_floor ps"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
save_stage

extract_corners $out.spef
stage_summary route
