# =============================================================================
# cts.tcl
# Clock tree, port budgets and repair at both corners
# =============================================================================
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [flow_setting FLOW_HOOKS]

load_corners 0
repair_to_limits
set block [ord::get_db_block]
set vt [string map {LVT L SLVT SL RVT R} [lindex [flow_setting ASAP7_USE_VT LVT] 0]]

# -----------------------------------------------------------------------------
# Memory clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, balanced apart from the
# registers. The memories' clock pins are taken off the net here and hung on
# the register tree once it is built, so that they see the registers' latency.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} continue
        if {[[lindex [$net getBTerms] 0] getName] ni $clock_ports} continue
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clocks] memory clock pins taken off the tree"

# -----------------------------------------------------------------------------
# Root gates of the blocks
# -----------------------------------------------------------------------------
# A clock gate whose output reaches a block's clock pin (each lane's root
# gate) is fed by a buffer of its own beside it. The tree reached the far
# ones over up to 150 um of trunk, which left up to 77 ps of slew at TT on
# their clock pins (run 016). The buffers go in before the tree is built, so
# that the tree builder balances through them and the lanes' own insertion
# from their views: put in after the tree, they clocked the lanes 36 to 44 ps
# later than the top registers that exchange link words with them (run 018).
proc root_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} continue
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq ""} break
                set gate [$driver getInst]
                set master [[$gate getMaster] getName]
                if {[cell_kind $master] eq "clock_gate"} {
                    dict set gates [$gate getName] [$gate findITerm [clock_gate_pin $master clock]]
                    break
                }
                if {![cell_is_repeater $master]} break
                set net [[$gate findITerm [lindex [repeater_pins [$gate getMaster]] 0]] getNet]
            }
        }
    }
    return $gates
}

set index 0
dict for {name iterm} [root_gates $block] {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins [sta::db_to_sta_pin $iterm] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name rootbuf_$index -net_name rootnet_$index
    incr index
}
puts "cts: $index root gates of blocks fed by a buffer beside them"
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree aims at CTS_MAX_SLEW on register clock pins alone. At 8,824 clock
# pins of run 016 the TT slew lay between FF and FF + 0.35 times the step
# from FF to SS, so a clock gate or block clock pin, or a root gate's buffer
# input, over CLOCK_PIN_SLEW at TT by that estimate has the tree built again
# with an aim 5 ps lower, up to three builds. Sizing a driver up after the
# tree would move its branch off the balance.
proc tt_slew {pin} {
    set fast [get_property $pin slew_min]
    return [expr {$fast + 0.35 * ([get_property $pin slew_max] - $fast)}]
}

proc slow_clock_pins {block limit} {
    set pins {}
    foreach iterm [clock_sink_pins] {
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && [cell_kind [$master getName]] ne "clock_gate"} continue
        lappend pins $iterm
    }
    foreach inst [$block getInsts] {
        if {[string match rootbuf_* [$inst getName]]} {
            lappend pins [$inst findITerm [lindex [repeater_pins [$inst getMaster]] 0]]
        }
    }
    set slow {}
    foreach iterm $pins {
        set slew [tt_slew [sta::db_to_sta_pin $iterm]]
        if {$slew > $limit} {
            lappend slow [list $iterm $slew]
        }
    }
    return $slow
}

set limit [flow_setting CLOCK_PIN_SLEW]
set aim [flow_setting CTS_MAX_SLEW]
for {set build 1} {1} {incr build} {
    clock_tree_synthesis \
        -root_buf BUFx12_ASAP7_75t_$vt \
        -buf_list [lmap size [flow_setting CTS_BUF_SIZES "BUFx4 BUFx8 BUFx12"] { string cat $size _ASAP7_75t_$vt }] \
        -max_skew [flow_setting CTS_MAX_SKEW] \
        -max_slew $aim \
        -sink_clustering_enable
    estimate_parasitics -placement
    set slow [slow_clock_pins $block $limit]
    puts [format "cts: build %d at %.0f ps, %d gate, block or root buffer clock pins over %.0f ps at TT" \
        $build $aim [llength $slow] $limit]
    foreach item [lrange [lsort -real -decreasing -index 1 $slow] 0 9] {
        lassign $item iterm slew
        puts [format "cts:   %.1f ps at %s/%s" $slew [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    if {![llength $slow] || $build == 3} break
    set aim [expr {$aim - 5}]
}

# -----------------------------------------------------------------------------
# Memory clock pins on the register tree
# -----------------------------------------------------------------------------
# Each memory clock pin gets a buffer of its own beside it, fed from the net
# above the leaf buffer of the nearest register whose clock passes no gate. A
# gated leaf would stop the memory with the registers, and a leaf net of its
# own would clock the memory a buffer later than them.
proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![cell_is_repeater [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm [lindex [repeater_pins [$inst getMaster]] 0]] getNet]
    }
    return 0
}

set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {![ungated $net] || [net_driver $net] eq ""} continue
    lappend leaves [list {*}[pin_xy $iterm] $net]
}

# A buffer legalized at the row end beside its memory sits up to 5 um of M1
# and M2 rail from the last M5 strap, and two of them there on one rail read
# 4.5 mV of drop. Each buffer is therefore placed at the M5 supply strap
# nearest its pin, on the rows' side of the memory.
set ::straps {}
set ::memory_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::memory_boxes [$inst getBBox]
    }
}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        if {[$box getDY] < [$box getDX]} continue
        lappend ::straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}

proc strap_x {x y} {
    set best $x
    set best_distance -1
    foreach strap $::straps {
        lassign $strap strap_x y0 y1
        if {$y < $y0 || $y > $y1} continue
        set covered 0
        foreach box $::memory_boxes {
            if {$strap_x >= [$box xMin] && $strap_x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set distance [expr {abs($strap_x - $x)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $strap_x
            set best_distance $distance
        }
    }
    return $best
}

set memory_pins {}
foreach iterm $macro_clocks {
    dict lappend memory_pins [$iterm getInst] $iterm
}
set index 0
dict for {inst iterms} $memory_pins {
    lassign [pin_xy [lindex $iterms 0]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf [[net_driver $best] getInst]
    set feed [$leaf findITerm [lindex [repeater_pins [$leaf getMaster]] 0]]
    foreach iterm $iterms {
        $iterm connect [$feed getNet]
        lassign [pin_xy $iterm] x y
        set x [strap_x $x $y]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_$vt -load_pins [sta::db_to_sta_pin $iterm] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name clkbuf_memory_$index -net_name clknet_memory_$index
        incr index
    }
    puts [format "cts: %s clocked from %s, %.1f um from the leaf" [$inst getName] \
        [[$feed getNet] getName] [microns $best_distance]]
}
detailed_placement

# -----------------------------------------------------------------------------
# Clock slew at gates and macros
# -----------------------------------------------------------------------------
# Where three builds leave a pin over the limit, its driving buffer is sized
# up, off the balance, and the log says so.
set sizes [lmap size {BUFx4 BUFx8 BUFx12 BUFx16f} { string cat $size _ASAP7_75t_$vt }]
for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set slow {}
    foreach item [slow_clock_pins $block $limit] {
        set iterm [lindex $item 0]
        dict lappend slow [[net_driver [$iterm getNet]] getInst] $iterm
    }
    set sized 0
    dict for {driver iterms} $slow {
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr sized
    }
    puts "cts: [dict size $slow] drivers of gate, block or root buffer clock pins over the slew, $sized sized up off the balance"
    if {!$sized} break
}
detailed_placement

# -----------------------------------------------------------------------------
# Port budgets against the built tree
# -----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Input stage on an earlier branch
# -----------------------------------------------------------------------------
# The budgets are read again, since the stage moves the mean arrival.
if {[flow_setting EARLY_CLOCK_PORTS none] ne "none"} {
    source [file join [file dirname [info script]] input_clock.tcl]
    read_sdc [flow_setting FLOW_SDC]
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Scan chains along the tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_restitch.tcl]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup

# Delay cells for hold, most of all on scan hops and memory inputs
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin [flow_setting HOLD_SLACK_MARGIN] {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_summary cts
save_stage
