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

# -----------------------------------------------------------------------------
# Hold buffers that the routed layout does not need
# -----------------------------------------------------------------------------
# The hold repair of the tree stage works on placement estimates and in
# whole delay cells, and the stages after it change the paths. On the routed
# and extracted top of run 024 the median hold buffer of 651 kept 25 to 30 ps
# of hold slack, against the margin of 8 ps. With HOLD_TRIM = on, each hold
# buffer, the one with the most slack past its delay first, is taken out if
# the worst hold slack through it, less its delay, still keeps the hold
# margin and HOLD_TRIM_GUARD on both edges. Timing is brought up to date
# after each one, and the hold repair below mends any end that the estimate
# of the joined wire misjudged. The name is checked before remove_buffers,
# which takes out every buffer when it is given none.
proc hold_buffer_margin {inst} {
    lassign [repeater_pins [$inst getMaster]] in out
    set input  [sta::db_to_sta_pin [$inst findITerm $in]]
    set output [sta::db_to_sta_pin [$inst findITerm $out]]
    set left {}
    foreach edge {rise fall} {
        set delay [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
        lappend left [expr {[get_property $output slack_min_$edge] - $delay}]
    }
    return [tcl::mathfunc::min {*}$left]
}

set hold_trim [flow_setting HOLD_TRIM]
if {$hold_trim ni {on off}} {
    error "eco: HOLD_TRIM is $hold_trim, not on or off"
}
if {$hold_trim eq "on"} {
    set keep [expr {[flow_setting HOLD_SLACK_MARGIN] + [flow_setting HOLD_TRIM_GUARD]}]
    set ranked {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        lappend ranked [list [$inst getName] [hold_buffer_margin $inst]]
    }
    set removed 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        if {$name eq "" || $inst eq "NULL"} {
            error "eco: hold buffer $name is gone"
        }
        if {[hold_buffer_margin $inst] < $keep} continue
        remove_buffers $name
        if {[$block findInst $name] ne "NULL"} {
            error "eco: hold buffer $name was not taken out"
        }
        incr removed
    }
    puts "eco: $removed of [llength $ranked] hold buffers taken out, each judged to leave $keep ps of hold slack"
}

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
