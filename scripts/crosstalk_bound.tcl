# =============================================================================
# crosstalk_bound.tcl
# Worst slack by net class under a crosstalk bound
# =============================================================================
# Run by openroad, one level (XTALK_LEVEL iqe_top or iqe_lane), mode
# (XTALK_MODE func or shift) and corner (XTALK_CORNER SS for setup, FF for
# hold) a session, on the level's final DEF (XTALK_DEF) with the parasitics
# XTALK_SPEF: the flow's own, or a copy from crosstalk_spef.py with the
# coupling doubled (SS) or left out (FF). At the top the lane's abstract is
# given in ADDITIONAL_LEFS and its view of the corner in XTALK_LANE_LIB.
# FLOW_MEMORIES lists the memories' views and XTALK_TIMING_LIBS is the
# folder of the run-time copies of the kit's sequential views. XTALK_OUT is
# the table written, with the endpoints near the worst slack beside it
# (XTALK_OUT.endpoints). XTALK_AGAINST is the table of the same run without
# the bound, whose slacks are then set beside these. XTALK_CLASSES, if set,
# gets the class of every net with loads. Exits 1 on an input it can't
# read, a driver left without parasitics, a class without nets or without a
# timed path, and a table to compare with that lacks a class or endpoints.

proc stop {text} {
    puts "FAIL crosstalk bound: $text"
    exit 1
}

proc input {name {kind file}} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    if {$kind eq "file" && ![file readable $::env($name)]} {
        stop "$::env($name) can't be read"
    }
    return $::env($name)
}

set level [input XTALK_LEVEL value]
if {$level ni {iqe_top iqe_lane}} {
    stop "unknown level $level"
}
set mode [input XTALK_MODE value]
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set corner [input XTALK_CORNER value]
if {![dict exists {SS max FF min} $corner]} {
    stop "unknown corner $corner"
}
set side  [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set spef  [input XTALK_SPEF]
set out   [input XTALK_OUT value]
set against_file ""
if {[info exists ::env(XTALK_AGAINST)] && $::env(XTALK_AGAINST) ne ""} {
    set against_file [input XTALK_AGAINST]
    if {![file readable $against_file.endpoints]} {
        stop "$against_file.endpoints can't be read"
    }
}
set here  [file dirname [info script]]
set sdc   [file normalize [file join $here .. constraints $level.$mode.sdc]]
source [file join $here net_classes.tcl]

# -----------------------------------------------------------------------------
# Views of the corner and layout
# -----------------------------------------------------------------------------
# The kit's sequential views come from the run-time copies, whose clock gate
# passes its clock with the enable held, as in shift.
set platform [input FLOW_HOME value]/platforms/asap7
set kit $platform/lib/NLDM
set timing_libs [input XTALK_TIMING_LIBS value]
set libs {}
foreach group [list INVBUF_LVT_${corner}_nldm_220122.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                   AO_LVT_${corner}_nldm_211120.lib.gz OA_LVT_${corner}_nldm_211120.lib.gz] {
    lappend libs $kit/asap7sc7p5t_$group
}
lappend libs [file join $timing_libs asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
set memory_lefs {}
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend memory_lefs [lindex $line 1]
    lappend libs [lindex $line 2]
}
close $handle
if {$level eq "iqe_top"} {
    lappend libs [input XTALK_LANE_LIB]
}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs {*}$memory_lefs
if {$level eq "iqe_top"} {
    lappend lefs {*}[input ADDITIONAL_LEFS value]
}
foreach file [concat $libs $lefs] {
    if {![file readable $file]} {
        stop "$file can't be read"
    }
}
if {[catch {
    foreach lib $libs {
        read_liberty $lib
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_def [input XTALK_DEF]
} message]} {
    stop "views or layout unreadable: $message"
}
set_cmd_units -time ps -capacitance fF

# -----------------------------------------------------------------------------
# Parasitics and constraints, as sign-off reads them
# -----------------------------------------------------------------------------
# The port budgets ask for clock arrivals while the constraints are read, and
# the timer then keeps each net's reduced model, so the parasitics are read
# again after them.
proc read_parasitics {spef} {
    if {[catch {read_spef $spef} message]} {
        stop "parasitics unreadable: $message"
    }
}
read_parasitics $spef
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    stop "constraints $sdc: $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# A driver without parasitics fails, unless its net has no load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no parasitic annotation report"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *:* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "unparsed line of the annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        stop "no parasitics on the net of $name"
    }
}

# -----------------------------------------------------------------------------
# Class of every net
# -----------------------------------------------------------------------------
# Clock nets are classed apart, because no data path runs through them. A
# net without loads times nothing. The lane's nets form one class.
set block [ord::get_db_block]
set lanes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iqe_lane"} {
        incr lanes
    }
}
if {$level eq "iqe_top" && !$lanes} {
    stop "[input XTALK_DEF] places no lane (iqe_lane), so it is not the top"
}
if {$level eq "iqe_lane" && $lanes} {
    stop "[input XTALK_DEF] places lanes, so it is not the lane"
}

if {$level eq "iqe_top"} {
    set table_classes [concat $classes [list "clock tree"]]
} else {
    set table_classes [list "signal nets" "clock tree"]
}
foreach class $table_classes {
    dict set members $class {}
}
array set class_of_root {}
set unloaded 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        incr unloaded
        continue
    }
    if {[$db_net getSigType] eq "CLOCK"} {
        set class "clock tree"
    } elseif {$level eq "iqe_lane"} {
        set class "signal nets"
    } else {
        set root [original_driver $db_net]
        set root_name [[lindex $root end] getName]
        if {![info exists class_of_root($root_name)]} {
            set class_of_root($root_name) [logical_class $root]
        }
        set class $class_of_root($root_name)
    }
    dict lappend members $class [list [$db_net getName] $pins]
}

if {[info exists ::env(XTALK_CLASSES)] && $::env(XTALK_CLASSES) ne ""} {
    set handle [open $::env(XTALK_CLASSES) w]
    dict for {class nets} $members {
        foreach net $nets {
            puts $handle "$class\t[lindex $net 0]"
        }
    }
    close $handle
}

# -----------------------------------------------------------------------------
# Worst slack through the nets of each class
# -----------------------------------------------------------------------------
# A pin's slack is that of the worst path through it, CRPR included, and the
# worst path of a class is then searched again through its worst pin for its
# ends. Ports are left out, because the timer gives an unconstrained port a
# slack of 0, and the pins on a port's net carry its paths. A slack query
# frees the paths found before it, so each path is read at once.
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

set worst_count 5
set rows {}
foreach class $table_classes {
    set nets [dict get $members $class]
    if {![llength $nets]} {
        stop "class $class has no nets"
    }
    set slacks {}
    foreach net $nets {
        lassign $net name pins
        set worst ""
        set worst_pin ""
        foreach pin $pins {
            set slack [pin_slack $pin $side]
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set worst_pin $pin
            }
        }
        if {$worst ne ""} {
            lappend slacks [list $worst $name $worst_pin]
        }
    }
    if {$class eq "clock tree"} {
        lappend rows [list $class [llength $nets] "" 0 "" "" ""]
        continue
    }
    if {![llength $slacks]} {
        stop "class $class: no timed path through its [llength $nets] nets"
    }
    set slacks [lsort -real -index 0 $slacks]
    set negative 0
    foreach entry $slacks {
        if {[lindex $entry 0] < 0} {
            incr negative
        }
    }
    lassign [lindex $slacks 0] slack name pin
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    if {![llength $paths]} {
        stop "class $class: no path through [get_full_name $pin]"
    }
    set path [lindex $paths 0]
    set path_slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend rows [list $class [llength $nets] $path_slack $negative [plain $name] [plain $start] [plain $end]]
    puts ""
    puts "Worst nets of $class, $check at $corner"
    foreach entry [lrange $slacks 0 [expr {$worst_count - 1}]] {
        lassign $entry slack name pin
        puts [format "  %9.1f ps  %-40s %s" $slack [plain $name] [plain [get_full_name $pin]]]
    }
}

# -----------------------------------------------------------------------------
# Endpoints near the worst slack
# -----------------------------------------------------------------------------
# Every endpoint within the band of the design's worst slack is kept, so that
# the loss of each endpoint near the worst one can be found in a later run.
set endpoint_band 100.0
set critical_band 20.0
set worst_design [expr {1e12 * [sta::worst_slack_cmd $side]}]
set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max [expr {$worst_design + $endpoint_band}]]
set endpoints {}
foreach path $paths {
    set name [plain [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $endpoints $name] || $slack < [dict get $endpoints $name]} {
        dict set endpoints $name $slack
    }
}
if {![dict size $endpoints]} {
    stop "no endpoint within $endpoint_band ps of the worst slack"
}
set handle [open $out.endpoints w]
puts $handle "# worst $worst_design ps, band $endpoint_band ps"
dict for {name slack} $endpoints {
    puts $handle "$slack\t$name"
}
close $handle

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set handle [open $out w]
puts $handle "# class\tnets\tslack_ps\tnegative_nets\tnet\tstart\tend"
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle

set against {}
if {$against_file ne ""} {
    set handle [open $against_file]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        dict set against [lindex $fields 0] [lindex $fields 2]
    }
    close $handle
}

puts ""
puts "crosstalk bound: $level $mode $check at $corner, [file tail $spef], $unloaded nets without loads"
set format "%-21s %6s %10s %10s %8s %6s  %s"
puts [format $format Class Nets Slack Unbound Loss Below "Worst path through the class"]
puts [format $format "" "" ps ps ps nets ""]
puts [format $format {*}[lmap width {21 6 10 10 8 6 28} {string repeat - $width}]]
foreach row $rows {
    lassign $row class count slack negative name start end
    if {$slack eq ""} {
        puts [format $format $class $count - - - - "not timed as data"]
        continue
    }
    set unbound -
    set loss -
    if {[llength $against]} {
        if {![dict exists $against $class]} {
            stop "$against_file has no class $class"
        }
        set unbound [dict get $against $class]
        set loss [format %.1f [expr {$unbound - $slack}]]
        set unbound [format %.1f $unbound]
    }
    puts [format $format $class $count [format %.1f $slack] $unbound $loss $negative "$start -> $end"]
}
puts ""
puts "SLACK $level $mode $corner $check [format %.1f $worst_design] ps worst of the design"

# Loss of the endpoints that lie within the critical band of the worst slack
# without the bound. One missing from this run's band is counted apart.
if {[llength $against]} {
    set file $against_file.endpoints
    set handle [open $file]
    set unbound_endpoints {}
    set unbound_worst ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^# worst (\S+) ps} $line -> unbound_worst] || $line eq ""} continue
        lassign [split $line \t] slack name
        dict set unbound_endpoints $name $slack
    }
    close $handle
    if {$unbound_worst eq "" || ![dict size $unbound_endpoints]} {
        stop "$file holds no endpoints"
    }
    set losses {}
    set left 0
    dict for {name unbound} $unbound_endpoints {
        if {$unbound > $unbound_worst + $critical_band} continue
        if {![dict exists $endpoints $name]} {
            incr left
            continue
        }
        set slack [dict get $endpoints $name]
        lappend losses [list [expr {$unbound - $slack}] $unbound $slack $name]
    }
    if {![llength $losses]} {
        stop "no endpoint within $critical_band ps of the worst slack in both runs"
    }
    set losses [lsort -real -decreasing -index 0 $losses]
    set tenth [lindex $losses [expr {[llength $losses] / 10}] 0]
    puts ""
    puts "Endpoints of most loss, within $critical_band ps of the worst slack without the bound"
    puts [format "  %8s %10s %10s  %s" Loss Unbound Bound Endpoint]
    foreach entry [lrange $losses 0 9] {
        lassign $entry loss unbound slack name
        puts [format "  %8.1f %10.1f %10.1f  %s" $loss $unbound $slack $name]
    }
    lassign [lindex $losses 0] loss unbound slack name
    puts ""
    puts [format "ALLOWANCE %s %s %s %s %.1f ps largest loss, %.1f ps or more at a tenth, of %d endpoints within %.0f ps of %.1f ps (%d missing)" \
        $level $mode $corner $check $loss $tenth [llength $losses] $critical_band $unbound_worst $left]
}
