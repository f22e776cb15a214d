# =============================================================================
# clock_tree.tcl
# Insertion delay and skew of a level's clock tree
# =============================================================================
# Run by sta. TREE_LEVEL names the level, TREE_NETLIST and TREE_SPEF its final
# netlist and parasitics, TREE_EXTRA_LIBS the views of blocks below it at
# TREE_CORNER (SS, TT or FF, SS if unset) and FLOW_MEMORIES the memories'
# views. Reports the largest clock slew at register, clock gate and macro
# clock pins and at the inputs of the buffers in front of blocks' root gates
# at that corner, each clock's insertion at that corner, and at SS, for
# every clock, the smallest and largest insertion delay to its register
# clock pins and their skew.
# Registers named by a pattern of TREE_APART are clocked apart on purpose:
# they are reported as a group and left out of the skew. Exits 1 if a clock
# slew at TT exceeds TREE_SLEW_LIMIT (50 ps if unset), if a clock has no
# built tree (insertion under 50 ps), if the skew exceeds 10% of the period,
# if a pattern of TREE_APART names no register, or on anything it can't read.

source [file join [file dirname [info script]] .. flow cell_kinds.tcl]

proc stop {text} {
    puts "FAIL clock tree: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

set level [input TREE_LEVEL]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner SS
if {[info exists ::env(TREE_CORNER)] && $::env(TREE_CORNER) ne ""} {
    set corner $::env(TREE_CORNER)
}
if {$corner ni {SS TT FF}} {
    stop "TREE_CORNER $corner is none of SS, TT and FF"
}

# -----------------------------------------------------------------------------
# Libraries, netlist, parasitics, constraints
# -----------------------------------------------------------------------------
# One corner per session, because the views of several corners in one
# session mix their delays.
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/asap7sc7p5t_$group
    }
}
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_liberty [lindex $line 2]
}
close $handle
if {[info exists ::env(TREE_EXTRA_LIBS)]} {
    foreach lib $::env(TREE_EXTRA_LIBS) {
        read_liberty $lib
    }
}
foreach file [list [input TREE_NETLIST] [input TREE_SPEF]] {
    if {![file readable $file]} {
        stop "$file can't be read"
    }
}
read_verilog [input TREE_NETLIST]
if {[catch {link_design $level} message]} {
    stop "$level does not link: $message"
}
if {[catch {read_spef [input TREE_SPEF]} message]} {
    stop "parasitics: $message"
}
if {[catch {liberty_clock_gates} message]} {
    stop $message
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $level.func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Clock slew at registers, gates and macros
# -----------------------------------------------------------------------------
set blocks {}
if {[info exists ::env(TREE_EXTRA_LIBS)]} {
    foreach library [get_libs *] {
        if {[get_property $library filename] in $::env(TREE_EXTRA_LIBS)} {
            lappend blocks {*}[lmap cell [get_lib_cells [get_name $library]/*] { get_name $cell }]
        }
    }
}

# Each clock is followed from its source through buffers and inverters. A
# cell that passes the clock on through any other arc is a clock gate, and
# the walk goes on behind it. Memories and blocks below end the walk as
# macros, and the clock pins that all_registers gives as registers.
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_pins $pin 1
}

# Leaf pins that a driver's net loads, across the hierarchy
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

set sinks [dict create register {} gate {} macro {}]
set waiting [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]
set walked {}
while {[llength $waiting]} {
    set waiting [lassign $waiting driver]
    if {[dict exists $walked $driver]} continue
    dict set walked $driver 1
    foreach pin [loads $driver] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master eq ""} continue
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[cell_is_repeater [get_name $master]]} {
            lappend waiting {*}$outputs
        } elseif {[get_property $master is_memory] || [get_name $master] in $blocks} {
            dict lappend sinks macro $pin
        } elseif {[dict exists $register_pins $pin]} {
            dict lappend sinks register $pin
        } else {
            set clock_outputs {}
            foreach output $outputs {
                if {[sta::is_clock $output]} {
                    lappend clock_outputs $output
                }
            }
            if {[llength $clock_outputs]} {
                dict lappend sinks gate $pin
                lappend waiting {*}$clock_outputs
            }
        }
    }
}

# Root buffers: the buffer or inverter that drives the clock gate in front
# of a block's clock pin. Its input takes the tree's edge before the gate
# regenerates it, so it is judged with the clock pins.
proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    return [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
}

dict set sinks root {}
foreach pin [dict get $sinks macro] {
    set cell [driver_cell $pin]
    while {$cell ne "" && [cell_is_repeater [get_name [get_lib_cells -of_objects $cell]]]} {
        set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$cell eq ""} continue
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[cell_kind $master] ne "clock_gate"} continue
    set root [driver_cell [get_pins [get_full_name $cell]/[clock_gate_pin $master clock]]]
    if {$root ne "" && [cell_is_repeater [get_name [get_lib_cells -of_objects $root]]]} {
        dict lappend sinks root [get_pins -of_objects $root -filter "direction == input"]
    }
}

# The slew of a pin is the larger of its rise and fall. The limit holds at
# TT, and the other corners are reported only. Root buffers are judged
# where a level has them.
set slew_limit 50.0
if {[info exists ::env(TREE_SLEW_LIMIT)] && $::env(TREE_SLEW_LIMIT) ne ""} {
    set slew_limit $::env(TREE_SLEW_LIMIT)
}
if {![string is double -strict $slew_limit]} {
    stop "TREE_SLEW_LIMIT $slew_limit is no number"
}
set slew_failed 0
foreach kind {register gate macro root} {
    set pins [dict get $sinks $kind]
    if {![llength $pins] && $kind eq "root"} {
        puts [format "slew %s %-8s none (no clock gate in front of a block)" $corner $kind]
        continue
    }
    if {![llength $pins]} {
        stop "no $kind clock pin on the clock network"
    }
    set worst -1.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            stop "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "slew %s %-8s %5.1f ps at %s (%d pins)" $corner $kind $worst $worst_pin [llength $pins]]
    if {$corner eq "TT" && $worst > $slew_limit} {
        puts [format "FAIL slew TT %s %.1f ps above %.1f ps" $kind $worst $slew_limit]
        set slew_failed 1
    }
}
if {$corner eq "TT" && !$slew_failed} {
    puts [format "PASS slew TT at most %.1f ps" $slew_limit]
}

# -----------------------------------------------------------------------------
# Latency and skew of every clock
# -----------------------------------------------------------------------------
# The smallest insertion is the earliest derated arrival at a register clock
# pin and the largest the latest, as report_clock_latency gives them. Clock
# pins of memories and of blocks below are left out: the report counts a
# block's pin at its own arrival without the block's tree, 150 to 230 ps
# short of its registers, whenever the view's clock tree path is not applied.
set apart_patterns {}
if {[info exists ::env(TREE_APART)]} {
    set apart_patterns $::env(TREE_APART)
}
set registers {}
set macros {}
set apart {}
set matched {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict set registers $name {}
    dict set macros $name {}
    dict set apart $name {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set group registers
        foreach pattern $apart_patterns {
            if {[string match $pattern [get_full_name $cell]]} {
                set group apart
                dict set matched $pattern 1
            }
        }
        if {[get_property $master is_memory] || [get_name $master] in $blocks} {
            dict lappend macros $name $pin
        } elseif {$group eq "apart"} {
            dict lappend apart $name $pin
        } else {
            dict lappend registers $name $pin
        }
    }
}
foreach pattern $apart_patterns {
    if {![dict exists $matched $pattern]} {
        stop "TREE_APART pattern $pattern names no register"
    }
}

# Insertion range of a list of clock pins
proc insertion {pins} {
    set low 1e30
    set high -1e30
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no arrival at [get_full_name $pin]"
        }
        set low [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
    }
    return [list $low $high]
}

# -----------------------------------------------------------------------------
# Insertion at this corner
# -----------------------------------------------------------------------------
# The INSERTION lines give each clock's smallest early and largest late
# arrival at its registers other than those clocked apart, at every corner,
# for the integration notes' clock table.
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [dict get $registers $name]
    if {![llength $pins]} {
        stop "no register is clocked by $name"
    }
    lassign [insertion $pins] low high
    puts [format "INSERTION %s %s: %.1f to %.1f ps over %d register clock pins" $name $corner $low $high [llength $pins]]
}

# Insertion and skew are judged at SS alone
if {$corner ne "SS"} {
    puts "clock tree $level $corner: [expr {$slew_failed ? "FAIL" : "PASS"}]"
    exit $slew_failed
}

set failed 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set pins [dict get $registers $name]
    if {![llength $pins]} {
        stop "no register is clocked by $name"
    }
    lassign [insertion $pins] low high
    set skew [expr {$high - $low}]
    puts [format "%s: insertion %.1f to %.1f ps, skew %.1f ps over %d register clock pins" \
        $name $low $high $skew [llength $pins]]
    if {[llength [dict get $apart $name]]} {
        lassign [insertion [dict get $apart $name]] apart_low apart_high
        puts [format "%s: insertion %.1f to %.1f ps at %d register clock pins clocked apart" \
            $name $apart_low $apart_high [llength [dict get $apart $name]]]
    }
    if {$high < 50} {
        puts "FAIL $name: no built tree (insertion [format %.1f $high] ps)"
        set failed 1
    } elseif {$skew > 0.1 * $period} {
        puts "FAIL $name: skew [format %.1f $skew] ps above 10% of the period"
        set failed 1
    } else {
        puts "PASS $name"
    }
}
puts "clock tree $level: [expr {$failed ? "FAIL" : "PASS"}]"

# -----------------------------------------------------------------------------
# Arrival by register group
# -----------------------------------------------------------------------------
# The TREE lines feed the sign-off excerpts and leave the verdict above as it
# is. The verdict takes its smallest insertion from early and its largest
# from late arrivals, so every register is also timed with the derates set to
# one. Clock pins of memories and of blocks below get a line of their own.
proc clock_gate {pin} {
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_lib_cells -of_objects $cell]
        if {![cell_is_repeater [get_name $master]]} {
            return [get_full_name $cell]
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

proc block_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    set dot [string first . $name]
    return [expr {$dot < 0 ? "(top)" : [string range $name 0 $dot-1]}]
}

proc late_arrivals {pins} {
    lmap pin $pins { get_property $pin arrival_max_rise }
}

proc span {name key pins times} {
    set low {1e30 {}}
    set high {-1e30 {}}
    foreach pin $pins time $times {
        if {$time < [lindex $low 0]} { set low [list $time [get_full_name $pin]] }
        if {$time > [lindex $high 0]} { set high [list $time [get_full_name $pin]] }
    }
    puts [format "TREE %s %s %d sinks %.1f %.1f ps %s %s" $name $key [llength $pins] \
        [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}

if {[catch {
    # Derated arrival
    dict for {name pins} $registers {
        span $name late $pins [late_arrivals $pins]
        span $name early $pins [lmap pin $pins { get_property $pin arrival_min_rise }]
    }

    # Nominal arrival by group
    foreach kind {cell_delay net_delay} {
        set_timing_derate -early -$kind 1.0
        set_timing_derate -late -$kind 1.0
    }
    dict for {name pins} $registers {
        set times [late_arrivals $pins]
        span $name nominal $pins $times
        set groups {}
        foreach pin $pins time $times {
            set gating [expr {[clock_gate $pin] eq "" ? "ungated" : "gated"}]
            dict lappend groups "block [block_of $pin]" [list $pin $time]
            dict lappend groups "tree $gating" [list $pin $time]
        }
        dict for {key members} $groups {
            span $name $key [lmap member $members { lindex $member 0 }] [lmap member $members { lindex $member 1 }]
        }
        set pins [dict get $macros $name]
        if {[llength $pins]} {
            span $name macros $pins [late_arrivals $pins]
        }
    }
} message]} {
    puts "TREE report failed: $message"
}
exit $failed
