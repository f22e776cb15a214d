# =============================================================================
# check_layout.tcl
# Holds a layout and its settings to the floorplan targets
# =============================================================================
# FLOW_CHECK_DB names the database and FLOW_CHECK_STAGE says what it is:
# floorplan (starting utilization) or placed (chains). Settings come from the
# environment as the stages get them. Exits 1 on any miss.

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
proc verdict {ok item text} {
    global failures
    if {$ok} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        incr failures
    }
}

# -----------------------------------------------------------------------------
# Targets of the specification
# -----------------------------------------------------------------------------
proc limit_value {key} {
    global level
    set handle [open [file join [file dirname [info script]] .. signoff $level.limits.toml]]
    set text [read $handle]
    close $handle
    if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)" $text -> value]} {
        error "check_layout: $key is not in the limits of $level"
    }
    return $value
}

set targets [dict create \
    iqe_lane {utilization 52 chains {clk 8} pin_edge bottom pin_layers {M5} top_layer M6 supply_layer M6} \
    iqe_top  {chains {clk 4 reg_clk 1} pin_edge left pin_layers {M4 M6} top_layer M7 supply_layer M9 channel 12}]
set target [dict get $targets $level]
set stage  [flow_setting FLOW_CHECK_STAGE]

read_db [flow_setting FLOW_CHECK_DB]
read_cell_timing
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
verdict [expr {[flow_setting MAX_ROUTING_LAYER] eq [limit_value top_layer]}] routing/max_layer \
    "MAX_ROUTING_LAYER [flow_setting MAX_ROUTING_LAYER], limit [limit_value top_layer]"
verdict [expr {[flow_setting MAX_ROUTING_LAYER] eq [dict get $target top_layer]}] routing/plan \
    "MAX_ROUTING_LAYER [flow_setting MAX_ROUTING_LAYER], plan [dict get $target top_layer]"
set chain_plan {}
foreach spec [flow_setting SCAN_CHAINS] {
    lassign [split $spec :] domain first count
    dict incr chain_plan $domain $count
}
verdict [expr {$chain_plan eq [dict get $target chains]}] scan/settings "SCAN_CHAINS gives $chain_plan"
if {$level eq "iqe_lane"} {
    verdict [expr {[flow_setting CORE_UTILIZATION] == [dict get $target utilization]}] floorplan/setting \
        "CORE_UTILIZATION [flow_setting CORE_UTILIZATION]"
    verdict [expr {[flow_setting PDN_PIN_LAYER] eq [limit_value top_supply_layer]}] grid/pins \
        "PDN_PIN_LAYER [flow_setting PDN_PIN_LAYER], limit [limit_value top_supply_layer]"
}

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Outline of RTL freeze
set die [$block getDieArea]
set die_now  [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_now [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
foreach {item now key} [list floorplan/die $die_now DIE_AREA floorplan/core $core_now CORE_AREA] {
    set same 1
    foreach a $now b [flow_setting $key] {
        if {abs($a - $b) > 0.0005} {
            set same 0
        }
    }
    verdict $same $item "$now, $key [flow_setting $key]"
}
if {$stage eq "floorplan" && $level eq "iqe_lane"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    # The outline is fixed, so the utilization is measured. It may fall as
    # cells go, and may exceed the target by rounding only.
    set util [expr {100.0 * $used / $core_area}]
    set goal [dict get $target utilization]
    verdict [expr {$util <= $goal + 0.5}] floorplan/utilization \
        [format "%.2f%% of %.1f um2 (cells and macros over the core), target %d%%, %+.2f points" \
            $util $core_area $goal [expr {$util - $goal}]]
}

# -----------------------------------------------------------------------------
# Macros: place, orientation and keep-outs
# -----------------------------------------------------------------------------
if {$level eq "iqe_lane"} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set blockages [$block getBlockages]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set name [$inst getName]
        set west [expr {[$box xMax] <= $middle}]
        set want [expr {$west ? "MY" : "R0"}]
        verdict [expr {[$inst getOrient] eq $want && [$inst getPlacementStatus] in {FIRM LOCKED}}] macros/$name \
            "[$inst getOrient] [$inst getPlacementStatus], pins face the middle"
        if {$master eq "fakeregfile_128x64"} {
            verdict [expr {[$box yMax] - [$core yMin] <= 2 * [$box dy] + [dbu 2.0]}] macros/$name/corner \
                "stream buffer in a spine-side corner"
        } elseif {$master eq "fakeram_256x64"} {
            # Banks stand at the core's far edge, lowered onto the M4 pin grid
            verdict [expr {[$core yMax] - [$box yMax] >= 0 && [$core yMax] - [$box yMax] < [dbu 0.048]}] \
                macros/$name/flank "feature bank on the far flank"
        }
        set edge [expr {$west ? [$box xMax] : [$box xMin]}]
        set kept 0
        foreach blockage $blockages {
            set area [$blockage getBBox]
            if {![$blockage isSoft]} continue
            if {[$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] &&
                ($west ? [$area xMin] >= $edge && [$area xMin] - $edge <= [dbu 1.0]
                       : [$area xMax] <= $edge && $edge - [$area xMax] <= [dbu 1.0]) &&
                [$area dx] >= [dbu 2.0]} {
                set kept 1
            }
        }
        verdict $kept keepout/$name "channel for hold buffers along the pin edge"
    }
}

if {$level eq "iqe_top"} {
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "iqe_lane"} {
            lappend lanes $inst
        }
    }
    set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
    verdict [expr {[llength $lanes] == 8}] lanes/count "[llength $lanes] lanes"
    set spine_low  [$core yMin]
    set spine_high [$core yMax]
    foreach inst $lanes index {0 1 2 3 4 5 6 7} {
        set box [$inst getBBox]
        set north [expr {$index < 4}]
        set want [expr {$north ? "R0" : "MX"}]
        set edge_ok [expr {$north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
        verdict [expr {[$inst getOrient] eq $want && $edge_ok}] lanes/[$inst getName] \
            "[$inst getOrient] in the [expr {$north ? "north" : "south"}] row, pins face the spine"
        if {$north} {
            set spine_high [expr {min($spine_high, [$box yMin])}]
        } else {
            set spine_low [expr {max($spine_low, [$box yMax])}]
        }
    }
    foreach row {{0 1 2 3} {4 5 6 7}} {
        foreach left [lrange $row 0 2] right [lrange $row 1 3] {
            set gap [microns [expr {[[[lindex $lanes $right] getBBox] xMin] - [[[lindex $lanes $left] getBBox] xMax]}]]
            verdict [expr {$gap > 0 && $gap <= [dict get $target channel]}] channels/$left-$right \
                [format "%.3f um between lanes %d and %d" $gap $left $right]
        }
    }
    dict set target spine [list $spine_low $spine_high]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set die [$block getDieArea]
set misplaced {}
set supply_layers {}
foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                dict set supply_layers $layer 1
                continue
            }
            set edge [dict get $target pin_edge]
            set on_edge [expr {$edge eq "bottom" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
            if {[dict exists $target spine]} {
                lassign [dict get $target spine] low high
                set on_edge [expr {$on_edge && [$box yMin] >= $low && [$box yMax] <= $high}]
            }
            if {!$on_edge || $layer ni [dict get $target pin_layers]} {
                lappend misplaced "[$port getName] on $layer"
            }
        }
    }
}
verdict [expr {![llength $misplaced]}] pins/side \
    "signal pins on the [dict get $target pin_edge] edge on [dict get $target pin_layers]; misplaced: [lrange $misplaced 0 5]"
if {$level eq "iqe_lane"} {
    verdict [expr {[dict keys $supply_layers] eq [list [dict get $target supply_layer]]}] pins/supply \
        "supply pins on [dict keys $supply_layers]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Loads of a net, through the buffers and inverter pairs that repair adds
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [cell_kind [$master getName]]
        if {$kind in {buffer inverter}} {
            set output [[$inst findITerm [lindex [repeater_pins $master] 1]] getNet]
            lappend found {*}[loads_through_buffers $output [expr {$inverted != ($kind eq "inverter")}]]
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        foreach port [$net getBTerms] {
            lappend found $port
        }
    }
    return $found
}

if {$stage eq "placed"} {
    set plain 0
    set scan_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFF} $master]} { incr plain }
        if {[regexp {^SDF[HL]x} $master]} { incr scan_flops }
    }
    verdict [expr {$plain == 0}] scan/flops "$plain flops without scan, $scan_flops scan flops"

    set seen 0
    set found {}
    foreach port [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} continue
        if {$level eq "iqe_top" && $index < 64} continue
        set net [$port getNet]
        set domain ""
        set length 0
        set mixed 0
        set end ""
        set last ""
        while {$net ne "NULL"} {
            set loads {}
            foreach load [loads_through_buffers $net] {
                if {[string match *dbBTerm* $load]} {
                    set end [$load getName]
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            set source [clock_source [$inst findITerm CLK]]
            if {$domain eq ""} { set domain $source }
            if {$source ne $domain} { set mixed 1 }
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
            if {$length > 200000} break
        }
        incr seen $length
        dict incr found $domain
        set first_stage [expr {$last ne "" && [first_stage_name [$last getName]]}]
        verdict [expr {$end eq "scan_out\[$index\]" && !$mixed && $length > 0 && !$first_stage}] scan/chain_$index \
            "$length flops on $domain, ends at [expr {$end eq "" ? "nothing" : $end}]"
    }
    verdict [expr {$seen == $scan_flops}] scan/coverage "$seen of $scan_flops scan flops on a chain"
    verdict [expr {[lsort -stride 2 $found] eq [lsort -stride 2 [dict get $target chains]]}] scan/domains "chains by domain: $found"
}

puts "check_layout: $failures failed"
exit [expr {$failures ? 1 : 0}]
