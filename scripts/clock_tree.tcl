# =============================================================================
# clock_tree.tcl
# Insertion delay and skew of a level's clock tree
# =============================================================================
# Run by sta. TREE_LEVEL names the level, TREE_NETLIST and TREE_SPEF its final
# netlist and parasitics, TREE_EXTRA_LIBS the views of blocks below it and
# FLOW_MEMORIES the memories' views. Reports, for every clock at SS, the
# smallest and largest insertion delay to its register clock pins and their
# skew. Registers named by a pattern of TREE_APART are clocked apart on
# purpose: they are reported as a group and left out of the skew. Exits 1 if
# a clock has no built tree (insertion under 50 ps), if the skew exceeds 10%
# of the period, if a pattern of TREE_APART names no register, or on
# anything it can't read.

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

# -----------------------------------------------------------------------------
# Libraries, netlist, parasitics, constraints
# -----------------------------------------------------------------------------
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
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
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $level.func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Latency and skew of every clock
# -----------------------------------------------------------------------------
# The smallest insertion is the earliest derated arrival at a register clock
# pin and the largest the latest, as report_clock_latency gives them. Clock
# pins of memories and of blocks below are left out: the report counts a
# block's pin at its own arrival without the block's tree, 150 to 230 ps
# short of its registers, whenever the view's clock tree path is not applied.
set blocks {}
if {[info exists ::env(TREE_EXTRA_LIBS)]} {
    foreach library [get_libs *] {
        if {[get_property $library filename] in $::env(TREE_EXTRA_LIBS)} {
            lappend blocks {*}[lmap cell [get_lib_cells [get_name $library]/*] { get_name $cell }]
        }
    }
}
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
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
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
