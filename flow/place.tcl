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
# Spine units at their lane columns
# -----------------------------------------------------------------------------
# Each column's station, adapters and column merge node are fenced under the
# lane pins of that column, the pair nodes between their two columns, and the
# root, ingress, egress and register bridge at the west end. Flat synthesis
# names registers only, so every other cell joins the fence that more than
# half of its loads are in, working back from the registers. The placer keeps
# all other cells out of a fence, whatever its type, so the fences are
# removed once the cells are placed and the repair buffers that follow are
# free to go anywhere.
if {$level eq "iqe_top"} {
    set block [ord::get_db_block]
    proc plain_name {inst} {
        return [string map {\\ ""} [$inst getName]]
    }

    # Lane pins of each column and the spine between the lane rows
    set spine_y0 0
    set spine_y1 [[$block getCoreArea] yMax]
    set lane_column {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {g_lane\[(\d+)\]} [plain_name $inst] -> lane]} continue
        set column [expr {$lane % 4}]
        dict set lane_column $inst $column
        set box [$inst getBBox]
        if {$lane < 4} {
            set spine_y1 [expr {min($spine_y1, [$box yMin])}]
        } else {
            set spine_y0 [expr {max($spine_y0, [$box yMax])}]
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^(lnk|res)_} [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {![info exists pins_x0($column)]} {
                set pins_x0($column) $x
                set pins_x1($column) $x
            }
            set pins_x0($column) [expr {min($pins_x0($column), $x)}]
            set pins_x1($column) [expr {max($pins_x1($column), $x)}]
        }
    }
    set halo    [dbu [flow_setting MACRO_ROWS_HALO_Y]]
    set margin  [dbu [flow_setting SPINE_FENCE_MARGIN]]
    set channel [dbu [flow_setting SPINE_FENCE_CHANNEL]]
    set spine_y0 [expr {$spine_y0 + $halo}]
    set spine_y1 [expr {$spine_y1 - $halo}]

    # Fences west to east, and the units in each
    for {set column 0} {$column < 4} {incr column} {
        set fence_x0($column) [expr {$pins_x0($column) - $margin}]
        set fence_x1($column) [expr {$pins_x1($column) + $margin}]
    }
    set fences [list \
        spine_west [list [[$block getCoreArea] xMin] [expr {$fence_x0(0) - $channel}]] \
            {u_ingress. u_egress. u_merge_root. u_bridge.}]
    for {set column 0} {$column < 4} {incr column} {
        lappend fences spine_column_$column [list $fence_x0($column) $fence_x1($column)] \
            [list "g_column\[$column\].u_station." "g_column\[$column\].u_merge." \
                  "g_lane\[$column\].u_adapter." "g_lane\[[expr {$column + 4}]\].u_adapter."]
    }
    foreach pair {0 1} {
        set west [expr {2 * $pair}]
        set east [expr {$west + 1}]
        set units [list "g_pair\[$pair\].u_merge."]
        # The registers serve every column, so they share the fence of the
        # first pair node.
        if {$pair == 0} {
            lappend units u_regs.
        }
        lappend fences spine_pair_$pair \
            [list [expr {$fence_x1($west) + $channel}] [expr {$fence_x0($east) - $channel}]] $units
    }

    # Registers by name, then the nameless cells by their loads
    set fence_of {}
    set nameless {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAPCELL|TIE)} [$master getName]]} continue
        set name [plain_name $inst]
        set fence ""
        foreach {candidate span units} $fences {
            foreach unit $units {
                if {[string first $unit $name] == 0} {
                    set fence $candidate
                    break
                }
            }
            if {$fence ne ""} break
        }
        if {$fence eq "" && [regexp {^[A-Za-z][\w\[\]]*\.} $name]} {
            set fence free
        }
        if {$fence ne ""} {
            dict set fence_of $inst $fence
            continue
        }
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads [$load getInst]
                }
            }
            foreach port [$net getBTerms] {
                lappend loads [expr {[regexp {^(s_axis|m_axis)_} [$port getName]] ? "spine_west" : "free"}]
            }
        }
        dict set nameless $inst $loads
    }
    dict for {lane column} $lane_column {
        dict set fence_of $lane spine_column_$column
    }
    set changed 1
    while {$changed} {
        set changed 0
        set found {}
        dict for {inst loads} $nameless {
            set votes {}
            set total 0
            foreach load $loads {
                if {[dict exists $fence_of $load]} {
                    dict incr votes [dict get $fence_of $load]
                    incr total
                } elseif {[string match spine_* $load] || $load eq "free"} {
                    dict incr votes $load
                    incr total
                }
            }
            if {!$total} continue
            set best ""
            dict for {fence count} $votes {
                if {$best eq "" || $count > [dict get $votes $best]} {
                    set best $fence
                }
            }
            if {2 * [dict get $votes $best] <= $total} {
                set best free
            }
            lappend found $inst $best
        }
        foreach {inst fence} $found {
            dict set fence_of $inst $fence
            dict unset nameless $inst
            set changed 1
        }
    }

    foreach {name span units} $fences {
        lassign $span x0 x1
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $spine_y0 $x1 $spine_y1
        set group [odb::dbGroup_create $region $name]
        set members($name) 0
        set group_of($name) $group
    }
    dict for {inst fence} $fence_of {
        if {![info exists group_of($fence)] || [[$inst getMaster] isBlock]} continue
        $group_of($fence) addInst $inst
        incr members($fence)
    }
    foreach {name span units} $fences {
        lassign $span x0 x1
        puts [format "place: fence %-17s x %7.2f to %7.2f um, %5d cells" $name [microns $x0] [microns $x1] $members($name)]
    }
    set free [expr {[dict size $nameless] + [dict size [dict filter $fence_of value free]]}]
    puts "place: $free cells stay outside the fences"
}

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

# Fences off, so that repair and legalization may use the whole spine
if {$level eq "iqe_top"} {
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}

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
