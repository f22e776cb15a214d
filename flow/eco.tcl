# =============================================================================
# eco.tcl
# Timing repair on the routed and extracted lane
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [flow_setting FLOW_HOOKS]

load_corners 1 [file rootname [flow_setting FLOW_IN]].spef
repair_to_limits
set reports [flow_setting FLOW_REPORTS]
set out     [flow_setting FLOW_OUT]
set block   [ord::get_db_block]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

set bottom [flow_setting MIN_ROUTING_LAYER]
set top    [flow_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [flow_setting MIN_CLK_ROUTING_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [flow_setting ROUTING_LAYER_ADJUSTMENT]

stage_summary eco_before

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Cells that the repair leaves alone are locked while the new and resized ones
# are legalized, so that the routing around them stays.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin [flow_setting ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN] {*}$hold_repair_options

set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        incr changed
    }
}
puts "eco: $changed cells new or changed"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed route of the changed nets
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
save_stage

extract_corners $out.spef
stage_summary eco
