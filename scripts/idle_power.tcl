# =============================================================================
# idle_power.tcl
# Idle standard-cell power against full load
# =============================================================================
# Run by sta. POWER_TOP_NETLIST and POWER_LANE_NETLIST are the simulated
# netlists, POWER_TOP_SPEF and POWER_LANE_SPEF their parasitics. POWER_FULL_SAIF and POWER_IDLE_SAIF hold the activity of the
# two windows, with the design under POWER_FULL_SCOPE and POWER_IDLE_SCOPE.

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
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                       SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}

# The memories have one view, taken as typical.
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_liberty [lindex $line 2]
}
close $handle

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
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
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path [input POWER_LANE_SPEF]} message]} {
        stop "lane parasitics on $path: $message"
    }
}

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints iqe_top.func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Power of each window
# -----------------------------------------------------------------------------
# The power tool's SAIF reader matches names to ports of hierarchical cells
# only, while the simulator writes every net of the netlists. Each net's
# toggle count and high time are therefore set on the pins that drive it, and
# the tool carries them to the loads. Times in the constraints are in ps.
array set time_unit {fs 1e-3 ps 1.0 ns 1e3 us 1e6}
set clock_period [get_property [get_clocks clk] period]

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc read_net_activity {saif scope} {
    if {[catch {open $saif} handle]} {
        stop "$saif can't be read"
    }
    set lines [split [read $handle] \n]
    close $handle
    set header [join [lrange $lines 0 20] \n]
    if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $header -> count unit]
        || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration] || $duration == 0} {
        stop "no time scale or duration in $saif"
    }
    set duration [expr {$duration * $count * $::time_unit($unit)}]
    set clock [get_clocks clk]

    # Open scopes: an instance name or NET
    set stack {}
    set scope_depth [llength [split $scope /]]
    set nets 0
    set unmatched 0
    set last_path -
    foreach line $lines {
        if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
            lappend stack [string map {\\ {}} $name]
            continue
        }
        if {[regexp {^\(NET\s*$} $line]} {
            lappend stack NET
            continue
        }
        if {[regexp {^\)\s*$} $line]} {
            set stack [lrange $stack 0 end-1]
            continue
        }
        if {![regexp {^\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\)\s+\(TX\s+\d+\)\s+\(TC\s+(\d+)\)\)} \
                  $line -> name high toggles]} {
            continue
        }
        set path [join [lsearch -all -inline -not -exact [lrange $stack $scope_depth end] NET] /]
        set name [string map {\\ {}} $name]
        set activity [expr {double($toggles) * $::clock_period / $duration}]
        set duty [expr {double($high) / $duration}]
        incr nets

        if {$path eq ""} {
            set port [sta::find_pin $name]
            if {$port ne "NULL" && [get_property $port direction] eq "input"} {
                if {$name ni $::clock_ports} {
                    set_power_activity -pins $port -activity $activity -duty $duty -clock $clock
                }
                continue
            }
        }
        # Names are looked up whole, because a pattern search of the top for
        # every net takes hours and reads brackets as character classes.
        set full [expr {$path eq "" ? $name : "$path/$name"}]
        if {$path ne $last_path} {
            set last_path $path
            set instance [expr {$path eq "" ? "NULL" : [sta::find_instance $path]}]
            set leaf [expr {$instance ne "NULL" && ![get_property $instance is_hierarchical]}]
        }
        set drivers {}
        if {$leaf} {
            # A macro's model: its names are the macro's pins
            set pin [sta::find_pin $full]
            if {$pin ne "NULL" && [get_property $pin direction] eq "output"} {
                lappend drivers $pin
            }
        } else {
            set net [sta::find_net $full]
            if {$net eq "NULL"} {
                incr unmatched
                continue
            }
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
                    lappend drivers $pin
                }
            }
        }
        if {[llength $drivers]} {
            set_power_activity -pins $drivers -activity $activity -duty $duty -clock $clock
        }
    }
    if {$nets == 0} {
        stop "no net activity in $saif"
    }
    return [list $nets $unmatched]
}

# Both windows come from one netlist, so the second sets every pin that the
# first did. Standard-cell power is the total less the macros.
proc window_power {label saif scope} {
    lassign [read_net_activity $saif $scope] nets unmatched
    puts "$saif: $nets nets, $unmatched not in the netlist"
    if {$unmatched > 0.01 * $nets} {
        stop "$unmatched of $nets nets of $saif are not in the netlist"
    }

    with_output_to_variable annotation {report_activity_annotation}
    puts $annotation
    set pins 0
    set annotated 0
    foreach {line origin count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
        incr pins $count
        if {$origin ne "unannotated"} {
            incr annotated $count
        }
    }
    if {$annotated == 0} {
        stop "no pin annotated from $saif"
    }

    with_output_to_variable text {report_power -digits 4}
    puts $text
    set groups {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                 $line -> group internal switching leakage sum]} {
            if {![string is double -strict $sum]} {
                stop "unparsed power line: $line"
            }
            dict set groups $group $sum
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} {
            stop "no $group row in the power report of $saif"
        }
    }
    if {[dict get $groups Macro] <= 0} {
        stop "no macro power in the report of $saif"
    }
    set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
    puts [format "%-9s %8.3f mW standard cells, %8.3f mW macros, %5.1f%% of pins annotated" $label \
              [expr {$cells * 1e3}] [expr {[dict get $groups Macro] * 1e3}] [expr {100.0 * $annotated / $pins}]]
    return $cells
}

set full [window_power "full load" [input POWER_FULL_SAIF] [input POWER_FULL_SCOPE]]
set idle [window_power "idle" [input POWER_IDLE_SAIF] [input POWER_IDLE_SCOPE]]
if {$full <= 0} {
    stop "no full-load power"
}
set share [expr {100.0 * $idle / $full}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s idle power %.1f%% of full load (limit %.0f%%)" $verdict $share $limit_pct]
exit [expr {$share <= $limit_pct ? 0 : 1}]
