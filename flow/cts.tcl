# =============================================================================
# cts.tcl
# Clock tree, port budgets and timing repair
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage
set reports [flow_setting FLOW_REPORTS]

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires on M5, whose resistance is well below the platform's estimate
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -max_skew [flow_setting CTS_MAX_SKEW 30]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Port budgets against the built tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN]
detailed_placement
check_placement -verbose

report_worst_slack -max -digits 1  > $reports/cts_slack.txt
report_worst_slack -min -digits 1 >> $reports/cts_slack.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt

save_stage
