# =============================================================================
# idle_power.tcl
# Idle standard-cell power against full load
# =============================================================================
# Run by the place-and-route tool or openroad. POWER_TOP_NETLIST and
# POWER_LANE_NETLIST are the netlists that were simulated, POWER_TOP_SPEF and
# POWER_LANE_SPEF their parasitics. POWER_FULL_VCD and POWER_IDLE_VCD hold the
# activity of the workload and of the idle run, the design under
# POWER_FULL_SCOPE and POWER_IDLE_SCOPE.
# Exits 1 when the idle share is above its limit or anything is unreadable.

set limit_pct 15.0

proc stop {text} {
    puts "FAIL idle power: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    if {![string match *_SCOPE $name] && ![file readable $::env($name)]} {
        stop "$::env($name) can't be read"
    }
    return $::env($name)
}

# -----------------------------------------------------------------------------
# Views at the typical corner
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach line [split [exec grep -v {^#} [input FLOW_MEMORIES]] \n] {
    read_lef [lindex $line 1]
    read_liberty [lindex $line 2]
}

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
read_verilog [input POWER_LANE_NETLIST]
read_verilog [input POWER_TOP_NETLIST]
if {[catch {link_design -hier iqe_top} message]} {
    stop "iqe_top does not link: $message"
}
if {![read_spef [input POWER_TOP_SPEF]]} {
    stop "top parasitics"
}
set lanes 0
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match iqe_lane* [get_property $cell ref_name]]} {
        if {![read_spef -path [get_full_name $cell] [input POWER_LANE_SPEF]]} {
            stop "lane parasitics on [get_full_name $cell]"
        }
        incr lanes
    }
}
if {$lanes != 8} {
    stop "$lanes lane copies, 8 planned"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqe_top.func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Power of each activity
# -----------------------------------------------------------------------------
# Standard-cell power is the total less the macros and pads.
proc cell_power {vcd scope} {
    if {[catch {read_vcd -scope $scope $vcd} message]} {
        stop "$vcd: $message"
    }
    with_output_to_variable text {report_power}
    puts $text
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage total]} {
            if {![string is double -strict $total]} {
                stop "unparsed power line: $line"
            }
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Total} {
        if {![dict exists $groups $group]} {
            stop "no $group row in the power report of $vcd"
        }
    }
    set cells [dict get $groups Total]
    foreach group {Macro Pad} {
        if {[dict exists $groups $group]} {
            set cells [expr {$cells - [dict get $groups $group]}]
        }
    }
    return $cells
}

set full [cell_power [input POWER_FULL_VCD] [input POWER_FULL_SCOPE]]
set idle [cell_power [input POWER_IDLE_VCD] [input POWER_IDLE_SCOPE]]
if {$full <= 0} {
    stop "no full-load power"
}
set share [expr {100.0 * $idle / $full}]
puts [format "full load %.3f mW, idle %.3f mW of standard cells" [expr {$full * 1e3}] [expr {$idle * 1e3}]]
puts [format "%s idle power %.1f%% of full load (limit %.0f%%)" [expr {$share <= $limit_pct ? "PASS" : "FAIL"}] $share $limit_pct]
exit [expr {$share <= $limit_pct ? 0 : 1}]
