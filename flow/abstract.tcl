# =============================================================================
# abstract.tcl
# Lane abstract and one timing view of the routed lane
# =============================================================================
# One corner a session, since a second corner in the session gives the fast
# view the slow clock-to-output. The constraints leave out the driving cells,
# which would count into every arc of the view.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The typical view serves the top's power and clock slew figures
dict set corner_pvt typical TT
set corner [flow_setting FLOW_CORNER]
set ::env(TIMING_CORNER) [dict get $corner_pvt $corner]
set ::sdc_drivers 0
set ::clock_tree_built 1
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db [flow_setting FLOW_IN]
# The routed lane brings its extracted parasitics; the placed lane, whose
# views serve the early checks of the top, is estimated.
if {[flow_setting FLOW_PARASITICS extracted] eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef [file rootname [flow_setting FLOW_IN]].spef
}
load_constraints
set_propagated_clock [all_clocks]

set out [flow_setting FLOW_OUT]
file mkdir [file dirname $out]
report_checks -path_delay min_max -digits 1 > [file dirname $out]/timing_$corner.txt
write_timing_model -library_name iqe_lane_$corner ${out}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out.lef
}
