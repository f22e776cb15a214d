# =============================================================================
# route.tcl
# Global and detailed routing
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage
set reports [flow_setting FLOW_REPORTS]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set_routing_layers -signal [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER] \
    -clock [flow_setting MIN_CLK_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment [flow_setting MIN_ROUTING_LAYER]-[flow_setting MAX_ROUTING_LAYER] 0.25

# -----------------------------------------------------------------------------
# Global route and repair
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
detailed_placement
global_route -start_incremental
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt
report_worst_slack -max -digits 1 > $reports/route_slack.txt

save_stage
