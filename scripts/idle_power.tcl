# =============================================================================
# idle_power.tcl
# Idle standard-cell power against full load
# =============================================================================
# Run by sta. POWER_TOP_NETLIST and POWER_LANE_NETLIST are the simulated
# netlists, POWER_TOP_SPEF and POWER_LANE_SPEF their parasitics. POWER_FULL_SAIF and POWER_IDLE_SAIF hold the activity of the
# two windows, with the design under POWER_FULL_SCOPE and POWER_IDLE_SCOPE.
# The idle clock network power is also split by part of the clock tree.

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
    return [list $cells [dict get $groups Clock]]
}

lassign [window_power "full load" [input POWER_FULL_SAIF] [input POWER_FULL_SCOPE]] full
lassign [window_power "idle" [input POWER_IDLE_SAIF] [input POWER_IDLE_SCOPE]] idle idle_clock

# -----------------------------------------------------------------------------
# Idle clock network power by part
# -----------------------------------------------------------------------------
# The power report counts a cell in the clock network when every output of
# it carries a clock, and charges each net's switching to its driver. The
# walk below follows each clock from its port through buffers, inverters
# and clock gates (any other cell that passes the clock on) and sorts the
# top's own cells into parts:
#   trunk           buffers and inverters ahead of every gate, driving no sink
#   input stage     buffers named clkbuf_input*, the ingress input stage's branch
#   gates           the clock gates, their internal and leakage power
#   gated leaves    buffers and inverters behind a gate, and every net a gate drives
#   ungated leaves  buffers and inverters ahead of every gate that drive a sink
# A sink is any load that is neither a buffer, an inverter nor a gate of the
# top: a register clock pin or a lane copy's cell. Every clock cell inside a
# lane copy is counted in the lanes.
set parts {trunk "input stage" gates "gated leaves" "ungated leaves"}
set scene [sta::cmd_scene]
set lane_copies {}
foreach lane $lanes {
    dict set lane_copies $lane 1
}

proc loads {driver} {
    set pins {}
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {$pin ne $driver && [$pin is_leaf] && [$pin is_load]} {
            lappend pins $pin
        }
    }
    $iterator finish
    return $pins
}

# Outputs that a buffer, inverter or gate passes the clock to, or none
proc clock_outputs {cell} {
    set master [$cell liberty_cell]
    if {$master eq "NULL"} {
        return {}
    }
    set outputs {}
    set iterator [$cell pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_driver] && ([$master is_buffer] || [$master is_inverter] || [sta::is_clock $pin])} {
            lappend outputs $pin
        }
    }
    $iterator finish
    return $outputs
}

proc add_power {key internal switching leakage cells nets} {
    foreach name {internal switching leakage cells nets} {
        dict set ::split_power $key $name [expr {[dict get $::split_power $key $name] + [set $name]}]
    }
}

set split_power {}
foreach clock [all_clocks] {
    foreach part $parts {
        dict set split_power "[get_name $clock] $part" \
            [dict create part $part internal 0.0 switching 0.0 leakage 0.0 cells 0 nets 0]
    }
}
dict set split_power lanes [dict create part lanes internal 0.0 switching 0.0 leakage 0.0 cells 0 nets 0]
set counted {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set waiting {}
    foreach source [get_property $clock sources] {
        foreach pin [loads $source] {
            lappend waiting [list [$pin instance] 0]
        }
    }
    while {[llength $waiting]} {
        set waiting [lassign $waiting item]
        lassign $item cell gated
        if {[dict exists $counted $cell]} continue
        set outputs [clock_outputs $cell]
        if {![llength $outputs]} continue
        dict set counted $cell 1
        set master [$cell liberty_cell]
        set gate [expr {![$master is_buffer] && ![$master is_inverter]}]
        set sink 0
        foreach output $outputs {
            foreach pin [loads $output] {
                set load [$pin instance]
                if {[dict exists $lane_copies [$load parent]] || ![llength [clock_outputs $load]]} {
                    set sink 1
                }
                lappend waiting [list $load [expr {$gated || $gate}]]
            }
        }

        lassign [sta::instance_power $cell $scene] internal switching leakage
        if {[dict exists $lane_copies [$cell parent]]} {
            add_power lanes $internal $switching $leakage 1 1
        } elseif {$gate} {
            add_power "$name gates" $internal 0.0 $leakage 1 0
            add_power "$name gated leaves" 0.0 $switching 0.0 0 1
        } elseif {[string match clkbuf_input* [get_name $cell]]} {
            add_power "$name input stage" $internal $switching $leakage 1 1
        } elseif {$gated} {
            add_power "$name gated leaves" $internal $switching $leakage 1 1
        } elseif {$sink} {
            add_power "$name ungated leaves" $internal $switching $leakage 1 1
        } else {
            add_power "$name trunk" $internal $switching $leakage 1 1
        }
    }
}

# The parts must add up to the report's clock network within 1%.
# check-idle-power-bad leaves the part POWER_CLOCK_LEAVE_OUT out of the sum,
# which must fail it.
set left_out ""
if {[info exists ::env(POWER_CLOCK_LEAVE_OUT)]} {
    set left_out $::env(POWER_CLOCK_LEAVE_OUT)
}
if {$left_out ne "" && $left_out ni [concat $parts lanes]} {
    stop "POWER_CLOCK_LEAVE_OUT $left_out is no part"
}
if {$idle_clock <= 0} {
    stop "no clock network power in the idle window"
}
puts [format "%-34s %9s %9s %9s %9s %6s %6s" "clock power idle (mW)" internal switching leakage total cells nets]
set sum 0.0
dict for {key figures} $split_power {
    dict with figures {
        set total [expr {$internal + $switching + $leakage}]
    }
    if {$cells == 0 && $nets == 0} continue
    puts [format "clock power %-22s %9.4f %9.4f %9.4f %9.4f %6d %6d" $key [expr {$internal * 1e3}] \
              [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $cells $nets]
    if {$part ne $left_out} {
        set sum [expr {$sum + $total}]
    }
}
set apart_pct [expr {100.0 * abs($sum - $idle_clock) / $idle_clock}]
set split_failed [expr {$apart_pct > 1.0}]
puts [format "%s clock power parts %.4f mW against %.4f mW of the clock network, %.2f%% apart (limit 1%%)" \
          [expr {$split_failed ? "FAIL" : "PASS"}] [expr {$sum * 1e3}] [expr {$idle_clock * 1e3}] $apart_pct]

# -----------------------------------------------------------------------------
# Idle against full load
# -----------------------------------------------------------------------------
if {$full <= 0} {
    stop "no full-load power"
}
set share [expr {100.0 * $idle / $full}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s idle power %.1f%% of full load (limit %.0f%%)" $verdict $share $limit_pct]
exit [expr {$share <= $limit_pct && !$split_failed ? 0 : 1}]
