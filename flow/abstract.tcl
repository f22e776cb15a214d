# =============================================================================
# abstract.tcl
# Lane abstract and one timing view
# =============================================================================
# One corner a session, since a second corner in the session gives the fast
# view the slow clock-to-output. The constraints leave out the driving cells,
# which would count into every arc of the view.
source [file join [file dirname [info script]] common.tcl]

set corner [flow_setting FLOW_CORNER]
set ::env(TIMING_CORNER) [dict get {slow SS fast FF} $corner]
set sdc_drivers 0
load_stage
estimate_parasitics -placement

set out [flow_setting FLOW_OUT]
file mkdir [file dirname $out]
write_timing_model -library_name iqe_lane_$corner ${out}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
}
