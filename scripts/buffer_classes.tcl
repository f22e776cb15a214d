# =============================================================================
# buffer_classes.tcl
# Slew and load buffers of the top by net class
# =============================================================================
# Run by the place-and-route tool or openroad on the top's final DEF
# (BUFFER_DEF) with the kit, memory (FLOW_MEMORIES) and lane (ADDITIONAL_LEFS)
# views. BUFFER_NETLIST is the final netlist of the same run, whose buffer
# count must agree. Exits 1 on a missing input, on a layout without slew and
# load buffers or lanes, and when the classes do not add up to the count.

proc stop {text} {
    puts "FAIL buffer classes: $text"
    exit 1
}

# The rule of the repair table in the sign-off excerpts
set slew_load_buffer {^(load_slew|max_cap|max_length|fanout|split|wire)\d+$}

source [file join [file dirname [info script]] net_classes.tcl]

# -----------------------------------------------------------------------------
# Views and layout
# -----------------------------------------------------------------------------
foreach variable {BUFFER_DEF BUFFER_NETLIST FLOW_MEMORIES FLOW_HOME} {
    if {![info exists ::env($variable)]} {
        stop "$variable is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {![file isfile $::env(FLOW_MEMORIES)]} {
    stop "$::env(FLOW_MEMORIES) is missing"
}
set handle [open $::env(FLOW_MEMORIES)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend lefs [lindex $line 1]
}
close $handle
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach file [concat $lefs [list $::env(BUFFER_DEF) $::env(BUFFER_NETLIST)]] {
    if {![file isfile $file]} {
        stop "$file is missing"
    }
}

if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(BUFFER_DEF)
} message]} {
    stop "layout unreadable: $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Buffer count of layout and netlist
# -----------------------------------------------------------------------------
set slew_load_buffers {}
array set prefix_count {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $slew_load_buffer $name -> prefix]} {
        lappend slew_load_buffers $inst
        incr prefix_count($prefix)
    }
}
set total [llength $slew_load_buffers]
if {$total == 0} {
    stop "$::env(BUFFER_DEF) has no slew and load buffers ([string range $slew_load_buffer 1 end-1])"
}

set handle [open $::env(BUFFER_NETLIST)]
set netlist_count 0
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\S+\s+(\S+)\s*\(} $line -> name] && [regexp $slew_load_buffer $name]} {
        incr netlist_count
    }
}
close $handle
if {$netlist_count != $total} {
    stop "$::env(BUFFER_NETLIST) holds $netlist_count slew and load buffers, $::env(BUFFER_DEF) $total"
}

set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iqe_lane"} {
        lappend lane_boxes [$inst getBBox]
    }
}
if {![llength $lane_boxes]} {
    stop "$::env(BUFFER_DEF) places no lane (iqe_lane), so it is not the top"
}

# -----------------------------------------------------------------------------
# Logical nets
# -----------------------------------------------------------------------------
proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc end_name {end} {
    lassign $end type object
    switch $type {
        port    { return [$object getName] }
        iterm   { return "[plain [[$object getInst] getName]]/[[$object getMTerm] getName]" }
    }
    return undriven
}

proc over_lane {inst} {
    lassign [center $inst] x y
    foreach box $::lane_boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set nets {}
foreach buffer $slew_load_buffers {
    set root [original_driver [[only_pin $buffer Input] getNet]]
    dict set nets [[lindex $root end] getName] $root
}

foreach class $classes {
    dict set figures $class {buffer_count 0 over_count 0 lengths {} drivers {} longest {0 ""}}
}
set classified 0
set details {}
dict for {name root} $nets {
    set driver [lrange $root 0 1]
    lassign [original_loads [lindex $root end]] loads buffers

    set count 0
    set count_over 0
    foreach buffer $buffers {
        if {[regexp $slew_load_buffer [$buffer getName]]} {
            incr count
            incr count_over [over_lane $buffer]
        }
    }

    set load_kinds {}
    foreach load $loads {
        lappend load_kinds [end_kind $load ahead]
    }
    set driver_kind [end_kind $driver behind]
    set class [classify $driver_kind $load_kinds [llength $loads]]

    set xs {}
    set ys {}
    foreach end [concat [list $driver] $loads] {
        if {[lindex $end 0] eq "none"} continue
        lassign [center [lindex $end 1]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($units)}]

    switch [lindex $driver 0] {
        iterm   { set master [[[[lindex $driver 1] getInst] getMaster] getName] }
        port    { set master port }
        default { set master none }
    }

    dict with figures $class {
        incr buffer_count $count
        incr over_count $count_over
        lappend lengths $length
        dict incr drivers $master
        if {$length > [lindex $longest 0]} {
            set longest [list $length [end_name $driver]]
        }
    }
    incr classified $count
    lappend details [list $class $length $count [llength $loads] [end_name $driver] $driver_kind \
        [lsort -unique $load_kinds]]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return 0.0
    }
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

proc drive {master} {
    if {[regexp {x(\d*p?\d+f?)_ASAP7} $master -> strength]} {
        return "x$strength"
    }
    return "-"
}

puts ""
puts "Logical nets by class and length"
foreach detail [lsort -index 1 -real -decreasing $details] {
    lassign $detail class length count fanout driver driver_kind load_kinds
    puts [format "  %-22s %7.1f um %3d buffers %4d loads  %s (%s) -> %s" $class $length $count $fanout \
        $driver $driver_kind [join $load_kinds ", "]]
}

set prefixes {}
foreach prefix [lsort [array names prefix_count]] {
    lappend prefixes "$prefix $prefix_count($prefix)"
}
puts ""
puts "buffer classes: [plain $::env(BUFFER_DEF)], $total slew and load buffers\
    ([join $prefixes {, }]) on [dict size $nets] logical nets, [llength $lane_boxes] lanes"
puts ""

set format "%-21s %7s %5s %9s %7s %8s %5s  %-19s %5s %5s"
puts [format $format Class Buffers Nets Length Median Longest Over "Typical driver" Drive Share]
puts [format $format "" "" "" um um um lane "" "" %]
set rule [format $format {*}[lmap width {21 7 5 9 7 8 5 19 5 5} {string repeat - $width}]]
puts $rule
set total_length 0.0
foreach class $classes {
    dict with figures $class {
        if {![llength $lengths]} {
            puts [format $format $class 0 0 - - - - - - -]
            continue
        }
        set sum [tcl::mathop::+ {*}$lengths]
        set total_length [expr {$total_length + $sum}]
        set typical [majority $drivers]
        puts [format $format $class $buffer_count [llength $lengths] [format %.0f $sum] \
            [format %.1f [median $lengths]] [format %.1f [lindex $longest 0]] $over_count \
            $typical [drive $typical] [format %.0f [expr {100.0 * [dict get $drivers $typical] / [llength $lengths]}]]]
    }
}
puts $rule
puts [string trimright [format $format total $classified [dict size $nets] [format %.0f $total_length] "" "" "" "" "" ""]]
puts ""
puts "Lengths are half-perimeters of the original driver and loads. Over lane counts"
puts "buffers placed inside a lane's outline. The typical driver is the commonest"
puts "master of the original drivers, with its share of the class's nets."

puts ""
puts "Longest net of each class"
foreach class $classes {
    set longest [dict get $figures $class longest]
    if {[lindex $longest 1] ne ""} {
        puts [format "  %-22s %9.1f um  %s" $class {*}$longest]
    }
}

puts ""
if {$classified != $total} {
    puts "FAIL buffer classes: the classes hold $classified buffers, the layout $total"
    exit 1
}
puts "PASS buffer classes: $classified of $total slew and load buffers classified"
