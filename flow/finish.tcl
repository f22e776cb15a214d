# =============================================================================
# finish.tcl
# Fill, extraction, final timing and hand-off views
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage
set reports [flow_setting FLOW_REPORTS]
set out     [flow_setting FLOW_OUT]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
set vt [string map {LVT L SLVT SL RVT R} [lindex [flow_setting ASAP7_USE_VT LVT] 0]]
filler_placement [list DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
                       DECAPx1_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
report_worst_slack -max -digits 1  > $reports/final_slack.txt
report_worst_slack -min -digits 1 >> $reports/final_slack.txt

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
write_verilog $out.v
write_sdc $out.sdc

save_stage
