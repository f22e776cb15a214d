# =============================================================================
# floorplan_figures.tcl
# Lane starting utilization and channels between lanes
# =============================================================================
# Run by openroad. FIGURE_LEVEL is iqe_lane (utilization of FIGURE_DEF, the
# lane with its scan flops before placement) or iqe_top (channels of the top's
# FIGURE_DEF). FLOW_MEMORIES and ADDITIONAL_LEFS name the other views.

set failures 0
proc verdict {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} { incr failures }
}

# -----------------------------------------------------------------------------
# Views and layout
# -----------------------------------------------------------------------------
if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set handle [open $::env(FLOW_MEMORIES)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        read_lef [lindex $line 1]
    }
    close $handle
    foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
        read_lef $lef
    }
    read_def $::env(FIGURE_DEF)
} message]} {
    puts "FAIL $::env(FIGURE_LEVEL): layout unreadable: $message"
    exit 1
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set level $::env(FIGURE_LEVEL)
if {[llength [$block getInsts]] == 0 || [$core dx] == 0} {
    puts "FAIL $level: $::env(FIGURE_DEF) has no instances or no core"
    exit 1
}

# -----------------------------------------------------------------------------
# Lane starting utilization
# -----------------------------------------------------------------------------
# Cells and macros over the core, taps left out as in the floorplan's sizing
if {$level eq "iqe_lane"} {
    set target 52.0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $used / $core_area}]
    verdict [expr {abs($utilization - $target) <= 0.5}] [format \
        "iqe_lane starting utilization %.2f%% (target %.0f%%, within 0.5): %.1f um2 over a core of %.1f um2" \
        $utilization $target [expr {$used / $units / $units}] [expr {$core_area / $units / $units}]]
}

# -----------------------------------------------------------------------------
# Channels between lanes
# -----------------------------------------------------------------------------
if {$level eq "iqe_top"} {
    set limit 12.0
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "iqe_lane"} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    set count 0
    dict for {row lanes} $rows {
        incr count [llength $lanes]
    }
    verdict [expr {$count == 8 && [dict size $rows] == 2}] "iqe_top: $count lanes in [dict size $rows] rows"
    set widest 0.0
    dict for {row lanes} $rows {
        set lanes [lsort -real -index 0 $lanes]
        foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
            set gap [expr {double([lindex $east 0] - [lindex $west 1]) / $units}]
            set widest [expr {max($widest, $gap)}]
            verdict [expr {$gap > 0 && $gap <= $limit}] [format "channel %.3f um between %s and %s (limit %.0f um)" \
                $gap [lindex $west 2] [lindex $east 2] $limit]
        }
    }
    puts [format "iqe_top: widest channel %.3f um" $widest]
}

if {$level ni {iqe_lane iqe_top}} {
    puts "FAIL unknown level $level"
    exit 1
}
puts "floorplan_figures: $failures failed"
exit [expr {$failures ? 1 : 0}]
