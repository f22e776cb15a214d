# =============================================================================
# finish.tcl
# Fill, extraction, final timing and netlist
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 1
set reports [flow_setting FLOW_REPORTS]
set out     [flow_setting FLOW_OUT]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the spacing
# to the wires beside them.
set vt [string map {LVT L SLVT SL RVT R} [lindex [flow_setting ASAP7_USE_VT LVT] 0]]
filler_placement [list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt]
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_corners $out.spef
stage_summary final
report_clock_min_period > $reports/final_period.txt

# -----------------------------------------------------------------------------
# Netlist and constraints
# -----------------------------------------------------------------------------
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $out.v
write_sdc -map_hpins $out.sdc
