# =============================================================================
# power_figures.tcl
# Leakage and scan shift power of the engine
# =============================================================================
# Run by sta at one corner (POWER_CORNER TT or SS) on the final netlists and
# parasitics of both levels, with the eight lane copies. Shift power assumes
# every net toggles with probability SHIFT_ACTIVITY in a 10 ns shift cycle,
# the clocks at their shift period. Exits 1 on anything that can't be read.

proc stop {text} {
    puts "FAIL power figures: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    if {$name ni {POWER_CORNER SHIFT_ACTIVITY} && ![file readable $::env($name)]} {
        stop "$::env($name) can't be read"
    }
    return $::env($name)
}

set corner [input POWER_CORNER]
if {$corner ni {TT SS}} {
    stop "unknown corner $corner"
}
set activity [input SHIFT_ACTIVITY]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set copy [file join [input POWER_TIMING_LIBS] $sequential]
    read_liberty [expr {[file exists $copy] ? $copy : "$platform/lib/NLDM/$sequential"}]
}
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_liberty [lindex $line 2]
}
close $handle

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
read_verilog [input POWER_LANE_NETLIST]
read_verilog [input POWER_TOP_NETLIST]
if {[catch {link_design iqe_top} message]} {
    stop "iqe_top does not link: $message"
}
set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match iqe_lane* [get_property $cell ref_name]]} {
        lappend lanes $cell
    }
}
if {[llength $lanes] != 8} {
    stop "[llength $lanes] lane copies in the top, 8 planned"
}
if {[catch {read_spef [input POWER_TOP_SPEF]} message]} {
    stop "top parasitics: $message"
}
foreach lane $lanes {
    if {[catch {read_spef -path [get_full_name $lane] [input POWER_LANE_SPEF]} message]} {
        stop "lane parasitics on [get_full_name $lane]: $message"
    }
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqe_top.shift.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------
# Rows of report_power by group, in W: internal, switching, leakage, total.
# The memories are the Macro row, so the standard cells are the rest.
proc power_rows {} {
    with_output_to_variable text {report_power -digits 6}
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> group internal switching leakage total]} {
            dict set rows $group [list $internal $switching $leakage $total]
        }
    }
    foreach group {Macro Pad Total} {
        if {![dict exists $rows $group]} {
            stop "no $group row in the power report"
        }
    }
    return $rows
}

set_power_activity -global -activity $activity -duty 0.5
set rows [power_rows]
set leakage [lindex [dict get $rows Total] 2]
set cell_leakage [expr {$leakage - [lindex [dict get $rows Macro] 2] - [lindex [dict get $rows Pad] 2]}]
set total [lindex [dict get $rows Total] 3]
set cell_total [expr {$total - [lindex [dict get $rows Macro] 3] - [lindex [dict get $rows Pad] 3]}]
puts [format "power %s leakage %.4f mW, standard cells %.4f mW" $corner [expr {$leakage * 1e3}] [expr {$cell_leakage * 1e3}]]
puts [format "power %s shift %.4f mW, standard cells %.4f mW, at activity %s" $corner \
    [expr {$total * 1e3}] [expr {$cell_total * 1e3}] $activity]

puts "power figures: PASS"
