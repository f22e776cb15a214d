# =============================================================================
# check_handoff_sdc.tcl
# Hand-off constraints timed against sign-off's slacks
# =============================================================================
# Run by sta, once for each level, mode and corner, by check_handoff_sdc.sh,
# which sets CHECK_LEVEL, CHECK_MODE, CHECK_CORNER (SS, TT or FF),
# CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_REPORT (sign-off's report.json),
# CHECK_TIMING_LIBS, CHECK_EXTRA_LIBS and FLOW_MEMORIES. Exits 1 when a worst
# slack differs from sign-off's by more than 1 ps, and on anything that can't
# be read.
package require json

proc stop {text} {
    puts "FAIL $::env(CHECK_LEVEL) $::env(CHECK_MODE) $::env(CHECK_CORNER): $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {name} {
    set path [input $name]
    if {![file readable $path]} {
        stop "$path can't be read"
    }
    return $path
}

# A command whose output holds a warning or an error has not been read whole
proc clean {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$label: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            stop "$label: $line"
        }
    }
}

set level     [input CHECK_LEVEL]
set mode      [input CHECK_MODE]
set corner    [input CHECK_CORNER]
set tolerance 1.0

# -----------------------------------------------------------------------------
# Sign-off's figures
# -----------------------------------------------------------------------------
set report [readable CHECK_REPORT]
set handle [open $report]
if {[catch {json::json2dict [read $handle]} signed]} {
    stop "$report is no JSON report: $signed"
}
close $handle
set expected {}
foreach side {setup hold} {
    set figure ${side}_slack_${mode}_${corner}_ns
    if {![dict exists $signed figures $figure]} {
        stop "$report has no figure $figure"
    }
    set value [dict get $signed figures $figure]
    if {![string is double -strict $value]} {
        stop "$report gives $figure as '$value'"
    }
    dict set expected $side [expr {$value * 1000.0}]
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# The kit's sequential views come from run-time copies in which a clock gate
# held open still passes its clock, as sign-off times it.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group [list INVBUF_LVT_${corner}_nldm_220122.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                   AO_LVT_${corner}_nldm_211120.lib.gz OA_LVT_${corner}_nldm_211120.lib.gz] {
    lappend libs $platform/asap7sc7p5t_$group
}
lappend libs [file join [input CHECK_TIMING_LIBS] asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
set handle [open [readable FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend libs [lindex $line 2]
}
close $handle
if {[info exists ::env(CHECK_EXTRA_LIBS)]} {
    lappend libs {*}$::env(CHECK_EXTRA_LIBS)
}
foreach lib $libs {
    if {![file readable $lib]} {
        stop "$lib can't be read"
    }
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
clean "netlist" [list read_verilog [readable CHECK_NETLIST]]
clean "link" [list link_design $level]
set spef [readable CHECK_SPEF]
clean "parasitics" [list read_spef $spef]
clean "constraints" [list read_sdc [readable CHECK_SDC]]

# As sign-off: every clock propagated, on-chip variation, recovery, removal
# and clock gating checks
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        stop "clock [get_property $clock name] is not propagated in [input CHECK_SDC]"
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# -----------------------------------------------------------------------------
# Worst slacks against sign-off's
# -----------------------------------------------------------------------------
set failed 0
foreach {side check} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        stop "no $side paths"
    }
    set difference [expr {$slack - [dict get $expected $side]}]
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s %-8s %-5s %-2s %-5s %9.3f ps  sign-off %9.3f ps  difference %+7.3f ps" \
        $verdict $level $mode $corner $side $slack [dict get $expected $side] $difference]
    if {$verdict eq "FAIL"} {
        report_checks -path_delay $check -format full_clock_expanded -digits 3
    }
}
exit $failed
