# =============================================================================
# hold_correlation.tcl
# Flow's hold slack at FF against sign-off's
# =============================================================================
# Run by the layout tool, once for each level (FLOW_LEVEL) and mode
# (HOLD_MODE func or shift), with the level's flow settings in the
# environment as a layout stage has them. FLOW_IN is the final database,
# HOLD_SPEF the flow's final SPEF and HOLD_SIGNOFF sign-off's sta.tsv of the
# mode at FF. Writes HOLD_OUT.flow.tsv (every endpoint) and HOLD_OUT.tsv
# (the worst HOLD_COUNT endpoints by sign-off, 500 if unset).

proc stop {text} {
    puts "FAIL hold correlation: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

set level [input FLOW_LEVEL]
set mode  [input HOLD_MODE]
if {$level ni {iqe_lane iqe_top}} {
    stop "unknown level $level"
}
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set count 500
if {[info exists ::env(HOLD_COUNT)] && $::env(HOLD_COUNT) ne ""} {
    set count $::env(HOLD_COUNT)
}
if {![string is integer -strict $count] || $count < 1} {
    stop "HOLD_COUNT $count is no endpoint count"
}
set out [input HOLD_OUT]
foreach name {FLOW_IN HOLD_SPEF HOLD_SIGNOFF FLOW_MEMORIES} {
    if {![file readable [input $name]]} {
        stop "$name [input $name] can't be read"
    }
}

# -----------------------------------------------------------------------------
# Sign-off's hold slack at FF
# -----------------------------------------------------------------------------
# Read first, so that a bad report fails before the timing session. Each
# slack line holds the side, the check, whether the endpoint is a port, the
# slack in ns, the endpoint and the startpoint. The file ends with "end".
set signoff_file [input HOLD_SIGNOFF]
set handle [open $signoff_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
if {[lindex $lines end] ne "end"} {
    stop "$signoff_file does not end with its end line, so it is cut short"
}
set signoff {}
set signoff_worst ""
set number 0
foreach line $lines {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        slack {
            if {[llength $fields] != 7 || [lindex $fields 1] ni {min max}
                || ![string is double -strict [lindex $fields 4]] || [lindex $fields 5] eq ""} {
                stop "$signoff_file line $number is no slack line: $line"
            }
            lassign $fields - side role port slack endpoint startpoint
            if {$side ne "min"} continue
            set slack [expr {1000.0 * $slack}]
            if {![dict exists $signoff $endpoint] || $slack < [lindex [dict get $signoff $endpoint] 0]} {
                dict set signoff $endpoint [list $slack $startpoint $role]
            }
        }
        worst {
            if {[lindex $fields 1] eq "min"} {
                if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
                    stop "$signoff_file line $number is no worst slack line: $line"
                }
                set signoff_worst [expr {1000.0 * [lindex $fields 2]}]
            }
        }
    }
}
if {$signoff_worst eq ""} {
    stop "$signoff_file has no worst hold slack"
}
if {[dict size $signoff] < $count} {
    stop "$signoff_file holds [dict size $signoff] hold endpoints, fewer than $count"
}
set ranked [lsort -real -index 1 [lmap {endpoint values} $signoff { list $endpoint [lindex $values 0] }]]
if {abs([lindex $ranked 0 1] - $signoff_worst) > 0.001} {
    stop "$signoff_file gives a worst hold slack of $signoff_worst ps, its endpoints [lindex $ranked 0 1] ps"
}
puts [format "hold correlation: sign-off %s %s FF, %d hold endpoints, worst %.3f ps" \
    $level $mode [dict size $signoff] $signoff_worst]

# -----------------------------------------------------------------------------
# Timing as the final stage does it
# -----------------------------------------------------------------------------
# Both corners in one session with the flow's libraries. The final stage
# reads the constraints on the bare database, then the SPEF at each corner
# and the constraints again. The mode's constraints stand in for the layout
# ones, in which scan_en is free.
set flow [file join [file dirname [file normalize [info script]]] .. flow]
set ::env(FLOW_SDC) [file join $flow .. constraints $level.$mode.sdc]
source [file join $flow common.tcl]
source [file join $flow corners.tcl]

load_corners 1
foreach corner [dict keys $corner_pvt] {
    if {[catch {read_spef -corner $corner [input HOLD_SPEF]} message]} {
        stop "parasitics at $corner: $message"
    }
}
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# A driver without parasitics fails, unless its net has no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no parasitic annotation report"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "unparsed line of the annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        incr bare
        if {$bare <= 10} {
            puts "no parasitics: $name"
        }
    }
}
if {$bare} {
    stop "$bare loaded drivers without parasitics"
}

# -----------------------------------------------------------------------------
# Flow's hold slack at FF, every endpoint
# -----------------------------------------------------------------------------
set flow_slack {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [$end pin]]
    set slack [expr {1e12 * [$end slack]}]
    if {![dict exists $flow_slack $endpoint] || $slack < [lindex [dict get $flow_slack $endpoint] 0]} {
        dict set flow_slack $endpoint [list $slack [get_full_name [get_property $end startpoint]] [$end check_role]]
    }
}
if {![dict size $flow_slack]} {
    stop "the flow's timing has no hold endpoint at FF"
}
set handle [open $out.flow.tsv w]
puts $handle "# Generated by scripts/hold_correlation.tcl: flow hold slack at FF, $level $mode"
puts $handle "endpoint\tcheck\tslack_ps\tstartpoint"
foreach item [lsort -real -index 1 [lmap {endpoint values} $flow_slack { list $endpoint [lindex $values 0] }]] {
    lassign [dict get $flow_slack [lindex $item 0]] slack startpoint role
    puts $handle [format "%s\t%s\t%.3f\t%s" [lindex $item 0] $role $slack $startpoint]
}
close $handle
set flow_worst [lindex [lsort -real [lmap {endpoint values} $flow_slack { lindex $values 0 }]] 0]
puts [format "hold correlation: flow %s %s FF, %d hold endpoints, worst %.3f ps" \
    $level $mode [dict size $flow_slack] $flow_worst]

# -----------------------------------------------------------------------------
# Path classes
# -----------------------------------------------------------------------------
# By the endpoint first and then by sign-off's startpoint. A hop of the scan
# chain ends on an SI pin, on a lane's scan_in pin or on a scan_out port.
set block [ord::get_db_block]
proc terminal {name} {
    set iterm [$::block findITerm $name]
    if {$iterm ne "NULL"} {
        set master [[$iterm getInst] getMaster]
        # The database keeps the brackets of instance names escaped
        set instance [string map {\\ {}} [[$iterm getInst] getName]]
        return [list pin [$master getName] [$master isBlock] [[$iterm getMTerm] getName] $instance]
    }
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list port {} 0 $name {}]
    }
    return {}
}

proc path_class {endpoint startpoint} {
    set end [terminal $endpoint]
    if {$end eq ""} {
        stop "endpoint $endpoint is neither a pin nor a port of the database"
    }
    set start [terminal $startpoint]
    if {$start eq ""} {
        stop "startpoint $startpoint is neither a pin nor a port of the database"
    }
    lassign $end kind master macro pin instance
    lassign $start start_kind start_master
    if {$pin eq "SI" || ([string match scan_in* $pin] && $macro) || ([string match scan_out* $pin] && $kind eq "port")} {
        return "scan hop"
    }
    if {$::level eq "iqe_lane"} {
        if {$macro} {
            return "memory input"
        }
        if {$start_kind eq "port" && [string match lnk_* $startpoint]} {
            return "link input"
        }
        return other
    }
    if {$macro} {
        return [expr {$master eq "iqe_lane" ? "lane input" : "memory input"}]
    }
    if {$start_master eq "iqe_lane"} {
        return "lane output"
    }
    if {[string match u_ingress.u_input.* $instance]} {
        return "ingress input stage"
    }
    if {[string match {g_column\[*\].u_station.u_stage.*} $instance]} {
        return "station bus stage"
    }
    return "other functional"
}

# Classes that the level holds, and so must be found among its endpoints
set classes [dict create \
    iqe_lane {{scan hop} {memory input} {link input} other} \
    iqe_top  {{scan hop} {memory input} {lane input} {lane output} {ingress input stage} {station bus stage} {other functional}}]
set required [dict create \
    iqe_lane {{scan hop} {memory input} {link input} other} \
    iqe_top  {{scan hop} {lane input} {lane output} {ingress input stage} {station bus stage} {other functional}}]

# -----------------------------------------------------------------------------
# Difference at the worst endpoints
# -----------------------------------------------------------------------------
# The shortfall is the flow's slack less sign-off's, so a positive one is
# hold that the flow reads and sign-off does not.
set missing {}
foreach endpoint [dict keys $signoff] {
    if {![dict exists $flow_slack $endpoint]} {
        dict set missing $endpoint 1
    }
}
set worst [lrange $ranked 0 [expr {$count - 1}]]
set lost {}
foreach item $worst {
    if {[dict exists $missing [lindex $item 0]]} {
        lappend lost [lindex $item 0]
    }
}
if {[llength $lost]} {
    stop "[llength $lost] of the worst $count endpoints by sign-off have no hold check in the flow, first [lindex $lost 0]"
}
set extra [expr {[dict size $flow_slack] - [dict size $signoff] + [dict size $missing]}]
puts [format "hold correlation: %d endpoints of sign-off not timed by the flow, %d of the flow not in sign-off" \
    [dict size $missing] $extra]

set members {}
foreach class [dict get $classes $level] {
    dict set members $class {}
}
set handle [open $out.tsv w]
puts $handle "# Generated by scripts/hold_correlation.tcl: hold slack at FF, $level $mode, worst $count endpoints by sign-off"
puts $handle "rank\tendpoint\tclass\tsignoff_ps\tflow_ps\tsignoff_minus_flow_ps\tsignoff_startpoint\tflow_startpoint"
set rank 0
foreach item $worst {
    lassign $item endpoint slack
    set startpoint [lindex [dict get $signoff $endpoint] 1]
    lassign [dict get $flow_slack $endpoint] flow_value flow_start
    set class [path_class $endpoint $startpoint]
    set difference [expr {$slack - $flow_value}]
    dict lappend members $class [list [expr {-$difference}] $endpoint]
    puts $handle [format "%d\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s" [incr rank] $endpoint $class $slack $flow_value \
        $difference $startpoint [expr {$flow_start eq $startpoint ? "same" : $flow_start}]]
}
close $handle

# Every class of the level among all endpoints, with its worst sign-off slack
set seen {}
foreach {endpoint values} $signoff {
    if {[dict exists $missing $endpoint]} continue
    set class [path_class $endpoint [lindex $values 1]]
    set slack [lindex $values 0]
    if {![dict exists $seen $class] || $slack < [dict get $seen $class]} {
        dict set seen $class $slack
    }
}
foreach class [dict get $required $level] {
    if {![dict exists $seen $class]} {
        stop "no endpoint of class $class in $level $mode"
    }
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
# The 99th percentile is the nearest rank: 99% of the class fall short by no
# more than it.
proc figures {items} {
    set values [lsort -real [lmap item $items { lindex $item 0 }]]
    set size [llength $values]
    set rank [expr {int(ceil(0.99 * $size)) - 1}]
    set largest [lindex [lsort -real -index 0 -decreasing $items] 0]
    return [list $size [lindex $largest 0] [lindex $values $rank] \
        [expr {[tcl::mathop::+ {*}$values] / $size}] [lindex $largest 1]]
}

puts "hold correlation: $level $mode at FF, worst $count endpoints by sign-off, shortfall = flow - sign-off"
puts [format "%-7s %-20s %5s %9s %9s %9s  %s" mode class count largest p99 mean "endpoint of the largest"]
set all {}
foreach class [dict get $classes $level] {
    set items [dict get $members $class]
    if {![llength $items]} {
        if {[dict exists $seen $class]} {
            puts [format "%-7s %-20s %5d %9s %9s %9s  none of the worst %d, worst sign-off slack %.3f ps" \
                $mode $class 0 - - - $count [dict get $seen $class]]
        } else {
            puts [format "%-7s %-20s %5d %9s %9s %9s  none in this level" $mode $class 0 - - -]
        }
        continue
    }
    lappend all {*}$items
    lassign [figures $items] size largest percentile mean endpoint
    puts [format "%-7s %-20s %5d %9.3f %9.3f %9.3f  %s" $mode $class $size $largest $percentile $mean $endpoint]
}
lassign [figures $all] size largest percentile mean endpoint
puts [format "%-7s %-20s %5d %9.3f %9.3f %9.3f  %s" $mode all $size $largest $percentile $mean $endpoint]
puts [format "PASS hold correlation %s %s: largest shortfall %.3f ps, 99th percentile %.3f ps over %d endpoints" \
    $level $mode $largest $percentile $size]
