# =============================================================================
# input_clock.tcl
# Input stage clocked from an earlier branch of the tree
# =============================================================================
# Sourced by cts.tcl once the tree is built and the constraints are read
# with the built tree. The registers that capture EARLY_CLOCK_PORTS are
# clocked no later than EARLY_CLOCK_LEAD ps before the mean register arrival
# that the input delays of those ports count from, at both corners, so that
# their hold against a minimum input delay of 0 needs no delay cells.

set block [ord::get_db_block]
set vt [string map {LVT L SLVT SL RVT R} [lindex [flow_setting ASAP7_USE_VT LVT] 0]]
set lead [flow_setting EARLY_CLOCK_LEAD]
set corners {slow fast}

# Midpoint of the early and late arrival of a rising clock at a pin
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    foreach line [split $text \n] {
        if {[regexp {^\s*\((\S+) \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    error "input_clock: no rising clock arrival at [get_full_name $pin] ($corner)"
}

proc iterm_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

# -----------------------------------------------------------------------------
# Input stage
# -----------------------------------------------------------------------------
set stage {}
foreach pin [fanout_endpoints [get_ports [flow_setting EARLY_CLOCK_PORTS]]] {
    if {[get_property $pin is_port]} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    dict set stage [$inst getName] $inst
}
if {![dict size $stage]} {
    error "input_clock: no register captures [flow_setting EARLY_CLOCK_PORTS]"
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The buffer of each input port feeds both registers of its bit in the
# stage's skid buffer. As a delay cell it gives both of them the hold that a
# minimum input delay of 0 asks under OCV, and the stage can then be clocked
# later, nearer the station registers that capture it.
set swapped 0
foreach port [get_ports [flow_setting EARLY_CLOCK_PORTS]] {
    if {[get_property $port direction] ne "input"} continue
    foreach iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[cell_kind [[$inst getMaster] getName]] eq "buffer"} {
            $inst swapMaster [[ord::get_db] findMaster [flow_setting EARLY_CLOCK_PORT_CELL]_ASAP7_75t_$vt]
            incr swapped
        }
    }
}
puts "input_clock: $swapped port buffers made [flow_setting EARLY_CLOCK_PORT_CELL]"

# A gated register moves with its clock gate, which is the sink then
set sinks {}
dict for {name inst} $stage {
    set iterm [$inst findITerm CLK]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne ""} {
        set master [[$driver getInst] getMaster]
        if {[cell_kind [$master getName]] eq "clock_gate"} {
            set iterm [[$driver getInst] findITerm [clock_gate_pin [$master getName] clock]]
        }
    }
    dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
}

set target {}
foreach corner $corners {
    dict set target $corner [expr {[mean_clock_arrival clk $corner] - $lead}]
}

# -----------------------------------------------------------------------------
# Branch of the stage
# -----------------------------------------------------------------------------
# The whole stage hangs on one net of the tree, through buffers of its own,
# so that the paths inside it keep a common clock. The net starts as the
# lowest one above every sink and climbs until the registers come no later
# than the target and the input paths come within EARLY_CLOCK_SHORTFALL of
# the hold margin. Judged by arrival alone, with OCV and the little of the
# tree that the reference register shares, the stage still missed hold by up
# to 26 ps. A few ps short are mended by sizing or one delay cell a bit,
# while each level further up costs the 531 station registers behind the
# stage delay cells of their own (run 015).
# The budgets are read again before each judgement, since the register
# nearest the mean, which the input delays count from, can be one of the
# stage's own and then moves with it.
proc tree_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set nets [linsert $nets 0 $net]
        if {[llength [$net getBTerms]]} {
            return $nets
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![cell_is_repeater [[$inst getMaster] getName]]} break
        set net [[$inst findITerm [lindex [repeater_pins [$inst getMaster]] 0]] getNet]
    }
    error "input_clock: the tree above [[$iterm getInst] getName] can't be followed"
}

set common ""
dict for {name iterm} $sinks {
    set nets [lrange [tree_nets $iterm] 0 end-1]
    if {$common eq ""} {
        set common $nets
        continue
    }
    set shared 0
    while {$shared < [llength $common] && $shared < [llength $nets] && [lindex $common $shared] eq [lindex $nets $shared]} {
        incr shared
    }
    set common [lrange $common 0 [expr {$shared - 1}]]
}
if {![llength $common]} {
    error "input_clock: the stage shares no net of the tree"
}

# Latest register of the stage and worst hold slack of the input paths
proc stage_latest {corner} {
    set latest ""
    dict for {name inst} $::stage {
        set time [rise_arrival [iterm_pin [$inst findITerm CLK]] $corner]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    return $latest
}

proc input_hold {} {
    read_sdc [flow_setting FLOW_SDC]
    set_propagated_clock [all_clocks]
    set worst ""
    foreach path [find_timing_paths -path_delay min -from [get_ports [flow_setting EARLY_CLOCK_PORTS]] \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "input_clock: no hold path from [flow_setting EARLY_CLOCK_PORTS]"
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Stage buffer
# -----------------------------------------------------------------------------
# One buffer beside the driver of the tree net feeds every group, so that
# the net takes one pin and no wire to the stage. Group buffers on the net
# itself load it with their wires and make every register below it late.
proc driver_xy {net} {
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "input_clock: [$net getName] has no driver"
    }
    return [[$driver getInst] getLocation]
}

set tap_net [lindex $common end]
lassign [driver_xy $tap_net] x y
set first [lindex [dict values $sinks] 0]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins [iterm_pin $first] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name clkbuf_input_root -net_name clknet_input_root
set stage_buffer [[net_driver [$first getNet]] getInst]
set input [$stage_buffer findITerm A]
$input disconnect
$input connect $tap_net
set tap_net [$first getNet]

# -----------------------------------------------------------------------------
# New leaves
# -----------------------------------------------------------------------------
# The sinks are cut into groups of at most EARLY_CLOCK_FANOUT by location,
# each behind a buffer at its centre.
set fanout [flow_setting EARLY_CLOCK_FANOUT]
set iterms [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} [dict values $sinks]]
set groups [expr {([llength $iterms] + $fanout - 1) / $fanout}]
set buffers {}
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $iterms [expr {$group * [llength $iterms] / $groups}] [expr {($group + 1) * [llength $iterms] / $groups - 1}]]
    set x 0
    set y 0
    set loads {}
    foreach iterm $members {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        $iterm disconnect
        $iterm connect $tap_net
        lappend loads [iterm_pin $iterm]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins $loads \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_input_$group -net_name clknet_input_$group
    lappend buffers [[net_driver [[lindex $members 0] getNet]] getInst]
}
remove_unloaded_cells
detailed_placement
estimate_parasitics -placement

# A group whose sinks see more slew than the tree's target is split in two
# by location, each half behind a buffer of its own.
set limit [flow_setting CTS_MAX_SLEW]
set split 1
while {$split} {
    set split 0
    foreach buffer $buffers {
        set loads {}
        set worst 0.0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend loads $iterm
            set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
        }
        if {$worst <= $limit || [llength $loads] < 2} continue
        set loads [lsort -command {apply {{a b} {
            lassign [[$a getInst] getLocation] ax ay
            lassign [[$b getInst] getLocation] bx by
            expr {$ax != $bx ? $ax - $bx : $ay - $by}
        }}} $loads]
        set moved [lrange $loads [expr {[llength $loads] / 2}] end]
        set x 0
        set y 0
        set pins {}
        foreach iterm $moved {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
            $iterm disconnect
            $iterm connect $tap_net
            lappend pins [iterm_pin $iterm]
        }
        set x [expr {$x / [llength $moved]}]
        set y [expr {$y / [llength $moved]}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins $pins \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_input_$groups -net_name clknet_input_$groups
        lappend buffers [[net_driver [[lindex $moved 0] getNet]] getInst]
        incr groups
        puts [format "input_clock: a group at %.1f ps split" $worst]
        set split 1
        break
    }
    if {$split} {
        detailed_placement
        estimate_parasitics -placement
    }
}
puts "input_clock: [llength $iterms] sinks in $groups groups"

set goal [expr {[flow_setting HOLD_SLACK_MARGIN] - [flow_setting EARLY_CLOCK_SHORTFALL]}]
set level [expr {[llength $common] - 1}]
while 1 {
    set short 0
    foreach corner $corners {
        if {[stage_latest $corner] > [dict get $target $corner]} {
            set short 1
        }
    }
    set hold [input_hold]
    if {$hold < $goal} {
        set short 1
    }
    puts [format "input_clock: on %s, input hold slack %.1f ps" [[lindex $common $level] getName] $hold]
    if {!$short || $level == 0} break
    incr level -1
    set input [$stage_buffer findITerm A]
    $input disconnect
    $input connect [lindex $common $level]
    lassign [driver_xy [lindex $common $level]] x y
    $stage_buffer setLocation $x $y
    detailed_placement
    estimate_parasitics -placement
}

# A level of the tree is 15 to 50 ps, so the climb can overshoot by far, and
# every ps of it is taken from the hold of the station registers behind the
# stage. A buffer in front of a group's buffer gives back about 14 ps at FF
# to that group alone. Each group takes such buffers one at a time while the
# input paths stay within the shortfall and the stage stays early.
proc stage_early {} {
    foreach corner $::corners {
        if {[stage_latest $corner] > [dict get $::target $corner]} {
            return 0
        }
    }
    return 1
}

set taken 0
set trimming [expr {!$short}]
while {$trimming} {
    set trimming 0
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        set tap [$input getNet]
        lassign [$buffer getLocation] x y
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins [iterm_pin $input] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_input_delay -net_name clknet_input_delay
        set inst [[net_driver [$input getNet]] getInst]
        estimate_parasitics -placement
        set hold [input_hold]
        if {$hold >= $goal && [stage_early]} {
            incr taken
            set trimming 1
            continue
        }
        set net [$input getNet]
        $input disconnect
        $input connect $tap
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        estimate_parasitics -placement
    }
}

# A smaller group buffer is a few ps slower, which trims finer still
set sizes [lmap size {BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4} { string cat $size _ASAP7_75t_$vt }]
set smaller 0
foreach buffer $buffers {
    while {!$short} {
        set size [lsearch $sizes [[$buffer getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} break
        set master [$buffer getMaster]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        estimate_parasitics -placement
        set worst 0.0
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
            }
        }
        if {[input_hold] >= $goal && [stage_early] && $worst <= $limit} {
            incr smaller
            continue
        }
        $buffer swapMaster $master
        estimate_parasitics -placement
        break
    }
}
detailed_placement
estimate_parasitics -placement
puts "input_clock: $smaller steps to smaller group buffers"
puts [format "input_clock: %d buffers in front of %d groups, input hold slack %.1f ps" \
    $taken [llength $buffers] [input_hold]]

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
foreach corner $corners {
    set sum 0.0
    dict for {name inst} $stage {
        set sum [expr {$sum + [rise_arrival [iterm_pin [$inst findITerm CLK]] $corner]}]
    }
    puts [format "input_clock: %s, %d registers, mean %.1f ps, latest %.1f ps, target %.1f ps" \
        $corner [dict size $stage] [expr {$sum / [dict size $stage]}] [stage_latest $corner] [dict get $target $corner]]
}
if {$short} {
    error "input_clock: the root is reached short of the target"
}
