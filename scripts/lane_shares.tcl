# =============================================================================
# lane_shares.tcl
# Top and lane shares of the lane boundary paths
# =============================================================================
# Run by openroad with the environment of a top layout stage (FLOW_IN, FLOW_SDC,
# ADDITIONAL_LIBS and the level's settings). SHARES_SPEF names the
# parasitics of a routed database; without it the placement is estimated and
# the clocks are ideal, and only the top's wire and cell delay is given.
# SHARES_OUT is the table written.
#
# Shares count from the lane's mean clock arrival, taken as the arrival at
# its clock pin plus the lane's own insertion delay (SHARES_LANE_INSERTION,
# 187.7 ps at SS). For a path into the lane the top's share ends at the lane
# pin. For a path out of it the top's share is what the period leaves after
# the lane's share, the uncertainty and the slack with CRPR taken off.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set spef      [flow_setting SHARES_SPEF none]
set out       [flow_setting SHARES_OUT]
set insertion [flow_setting SHARES_LANE_INSERTION 187.7]
set period    1250.0
set margin    25.0

if {$spef eq "none"} {
    load_stage
    estimate_parasitics -placement
    set corner ""
} else {
    load_corners 1 $spef
    set corner slow
}

# -----------------------------------------------------------------------------
# Pin groups of a lane
# -----------------------------------------------------------------------------
set groups {
    link         input  {lnk_*}
    credit_ready output {lnk_*}
    result       output {res_*}
    result_ready input  {res_*}
    status       output {sts_*}
}

proc group_pins {lane direction patterns} {
    set found {}
    foreach pattern $patterns {
        foreach pin [get_pins -quiet "$lane/$pattern"] {
            if {[get_property $pin direction] eq $direction} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Lines of one path report in order: {pin NAME TIME} or {label TEXT DELAY TIME}
proc read_path {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            lappend lines [list pin $pin $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([a-z].*?)\s*$} $line -> delay time label]} {
            lappend lines [list label $label $delay $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|slack .*)\s*$} $line -> time label]} {
            lappend lines [list label $label 0 $time]
        }
    }
    return $lines
}

# Index of the first line of a pin or label from a given line on
proc find_line {lines kind name {from 0}} {
    for {set index $from} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[lindex $line 0] eq $kind && [string match $name [lindex $line 1]]} {
            return $index
        }
    }
    return -1
}

proc line_value {lines kind name field {from 0}} {
    set index [find_line $lines $kind $name $from]
    if {$index < 0} {
        error "lane_shares: no line $name"
    }
    return [lindex [lindex $lines $index] $field]
}

# -----------------------------------------------------------------------------
# Worst setup path of each group, over the two lanes of a column
# -----------------------------------------------------------------------------
set handle [open $out w]
if {$spef eq "none"} {
    puts $handle [format "%-7s %-13s %-4s %9s %9s  %s" column group dir top_ps slack_ps path]
} else {
    puts $handle [format "%-7s %-13s %-4s %9s %9s %9s %9s %9s  %s" column group dir top_ps lane_ps slack_ps crpr_ps mean_ps path]
}
for {set column 0} {$column < 4} {incr column} {
    foreach {group direction patterns} $groups {
        set worst ""
        foreach lane [list $column [expr {$column + 4}]] {
            set cell "g_lane\[$lane\].u_lane"
            set cell_glob [string map {\[ \\\[ \] \\\]} $cell]
            set pins [group_pins $cell $direction $patterns]
            if {![llength $pins]} continue
            set options [list -path_delay max -digits 1 -format full_clock_expanded]
            if {$corner ne ""} {
                lappend options -corner $corner
            }
            if {$direction eq "input"} {
                lappend options -to $pins
            } else {
                lappend options -through $pins
            }
            lappend options -group_path_count [llength $pins] -endpoint_path_count 1
            with_output_to_variable text { report_checks {*}$options }
            foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
                regexp {^(\S+)} $block -> start
                regexp {Endpoint: (\S+)} $block -> end
                set lines [read_path $block]
                set slack   [line_value $lines label "slack*" 3]
                set arrival [line_value $lines label "data arrival time" 3]
                set crpr 0.0
                if {[find_line $lines label "clock reconvergence pessimism"] >= 0} {
                    set crpr [line_value $lines label "clock reconvergence pessimism" 2]
                }
                set capture [find_line $lines label "data arrival time"]
                if {$direction eq "input"} {
                    set pin_time $arrival
                    set start_glob [string map {\[ \\\[ \] \\\] * \\*} $start]
                    set launch [line_value $lines pin $start_glob/CLK 2]
                    # The capture clock pin may be listed after the
                    # uncertainty and CRPR, which are then taken off
                    set index [find_line $lines pin $cell_glob/clk $capture]
                    set clock_time [expr {[lindex [lindex $lines $index] 2] - $period}]
                    set uncertainty [find_line $lines label "clock uncertainty" $capture]
                    if {$uncertainty >= 0 && $uncertainty < $index} {
                        set clock_time [expr {$clock_time + $margin - $crpr}]
                    }
                } else {
                    set pin_time [line_value $lines pin $cell_glob/\[lrs\]* 2]
                    if {$spef ne "none"} {
                        set clock_time [line_value $lines pin $cell_glob/clk 2]
                    }
                }
                if {$spef eq "none"} {
                    # Ideal clocks: the top's wire and cell delay alone
                    if {$direction eq "input"} {
                        set top [expr {$pin_time - $launch}]
                    } else {
                        set setup [line_value $lines label "library setup time" 2 $capture]
                        set top [expr {$arrival - $pin_time - $setup}]
                    }
                    set row [list $top 0 $slack 0 0]
                } else {
                    set mean [expr {$clock_time + $insertion}]
                    if {$direction eq "input"} {
                        set top [expr {$pin_time - $mean}]
                        set lane_share [expr {$period - $margin - ($slack - $crpr) - $top}]
                    } else {
                        set lane_share [expr {$pin_time - $mean}]
                        set top [expr {$period - $margin - ($slack - $crpr) - $lane_share}]
                    }
                    set row [list $top $lane_share $slack $crpr $mean]
                }
                lappend row "$start -> $end"
                if {$worst eq "" || [lindex $row 0] > [lindex $worst 0]} {
                    set worst $row
                }
            }
        }
        if {$worst eq ""} {
            puts $handle [format "%-7s %-13s %-4s none" $column $group [string range $direction 0 2]]
            continue
        }
        lassign $worst top lane_share slack crpr mean path
        set side [expr {$direction eq "input" ? "in" : "out"}]
        if {$spef eq "none"} {
            puts $handle [format "%-7s %-13s %-4s %9.1f %9.1f  %s" $column $group $side $top $slack $path]
        } else {
            puts $handle [format "%-7s %-13s %-4s %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $column $group $side \
                $top $lane_share $slack $crpr $mean $path]
        }
    }
}
close $handle
