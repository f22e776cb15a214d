# =============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage
set reports [flow_setting FLOW_REPORTS]
file mkdir $reports
set density [flow_setting PLACE_DENSITY]

# -----------------------------------------------------------------------------
# First placement, for the chain order
# -----------------------------------------------------------------------------
global_placement -skip_io -density $density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $density -skip_initial_place

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set handle [open $reports/place_summary.txt w]
puts $handle [format "cells          %d" $cells]
puts $handle [format "cell_area_um2  %.1f" $cell_area]
puts $handle [format "setup_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
report_worst_slack -max -digits 1  > $reports/place_slack.txt
report_worst_slack -min -digits 1 >> $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt

# A hop along a chain, to see that SI paths are timed
set hop [lindex [get_pins -hierarchical */SI] 0]
if {$hop ne ""} {
    report_checks -through $hop -digits 1 > $reports/place_scan_hop.txt
}

save_stage
