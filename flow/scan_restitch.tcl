# =============================================================================
# scan_restitch.tcl
# Scan chains restitched along the built clock tree
# =============================================================================
# Sourced by cts.tcl once the tree is built and the clocks propagate, before
# repair. The chains of scan_stitch.tcl served placement; here each domain's
# flops are ordered by a walk of the tree, so that consecutive flops share a
# leaf and a hop between leaves runs from a later to an earlier clock.

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree above each scan flop
# -----------------------------------------------------------------------------
# A node is the instance that drives a clock net (buffer, inverter or clock
# gate), named by that instance; the root is the clock port.
proc tree_path {iterm} {
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [linsert $path 0 [[lindex $ports 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getName]]
        set master [$inst getMaster]
        if {[cell_kind [$master getName]] eq "clock_gate"} {
            set iterm [$inst findITerm [clock_gate_pin [$master getName] clock]]
        } elseif {[cell_is_repeater [$master getName]]} {
            set iterm [$inst findITerm [lindex [repeater_pins $master] 0]]
        } else {
            return ""
        }
    }
    return ""
}

# Early clock arrival at a flop, the edge by its master
proc clock_arrival {inst} {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        return [get_property $pin arrival_min_fall]
    }
    return [get_property $pin arrival_min_rise]
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_x {inst} { lindex [$inst getLocation] 0 }
proc place_y {inst} { lindex [$inst getLocation] 1 }

# -----------------------------------------------------------------------------
# Walk of the tree
# -----------------------------------------------------------------------------
# Children are visited latest first, so a hop between sibling leaves never
# captures on a later clock than it launches from. The flops on one leaf net
# follow each other by nearest neighbour, starting near where the walk stands.
proc subtree_key {node} {
    return [expr {[dict get $::subtree_sum $node] / [dict get $::subtree_count $node]}]
}

proc leaf_order {flops} {
    set order {}
    set x $::walk_x
    set y $::walk_y
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $flops {
            set distance [expr {abs([place_x $inst] - $x) + abs([place_y $inst] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set x [place_x $inst]
        set y [place_y $inst]
    }
    set ::walk_x $x
    set ::walk_y $y
    return $order
}

proc walk {node} {
    set order {}
    set entries {}
    if {[dict exists $::leaf_flops $node]} {
        set flops [dict get $::leaf_flops $node]
        set sum 0.0
        foreach inst $flops {
            set sum [expr {$sum + [dict get $::arrival $inst]}]
        }
        lappend entries [list flops [expr {$sum / [llength $flops]}] $flops]
    }
    if {[dict exists $::children $node]} {
        foreach child [dict get $::children $node] {
            lappend entries [list node [subtree_key $child] $child]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $entries] {
        lassign $entry kind key item
        if {$kind eq "flops"} {
            lappend order {*}[leaf_order $item]
        } else {
            lappend order {*}[walk $item]
        }
    }
    return $order
}

# -----------------------------------------------------------------------------
# Chain ends
# -----------------------------------------------------------------------------
# A chain's head is a net on the way from scan_in to the first SI, and its
# tail an input on the way back from scan_out, and both are kept. What lies
# between them and the ends of the placement stitch depends on
# SCAN_END_BUFFERS:
#   port   only the port buffers are kept. The buffers that placement put
#          behind them lead to where the placement stitch's ends were, and
#          are left without a load, so the new ends are wired from the port
#          buffers direct. Kept, they took a chain end of the top through
#          13 buffers and about 1 ns at SS to its port (run 024).
#   chain  the whole buffer chain is kept, up to a net that also serves the
#          logic.
set end_buffers [flow_setting SCAN_END_BUFFERS]
if {$end_buffers ni {port chain}} {
    error "scan_restitch: SCAN_END_BUFFERS is $end_buffers, not port or chain"
}

proc buffer_output_net {inst} {
    return [[$inst findITerm [lindex [repeater_pins [$inst getMaster]] 1]] getNet]
}

proc chain_head {port} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$port\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            set inst [$iterm getInst]
            if {[cell_kind [[$inst getMaster] getName]] eq "buffer"} {
                set next [buffer_output_net $inst]
            }
        }
        if {$next eq ""} break
        if {$::end_buffers eq "port"} {
            if {[llength [$net getITerms]] != 1} {
                error "scan_restitch: scan_in\[$port\] has no port buffer of its own"
            }
            return $next
        }
        set net $next
    }
    error "scan_restitch: scan_in\[$port\] reaches no scan flop"
}

# The walk back from scan_out stops at a net with other loads, whose buffer
# serves the logic too.
proc chain_tail {port} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$port\]"] getNet]
    set input ""
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set master [[$driver getInst] getMaster]
        if {[cell_kind [$master getName]] ne "buffer"} break
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$input ne "" && $loads > 1} break
        set input [[$driver getInst] findITerm [lindex [repeater_pins $master] 0]]
        if {$::end_buffers eq "port"} break
        set net [$input getNet]
    }
    if {$input eq ""} {
        error "scan_restitch: no buffer drives scan_out\[$port\]"
    }
    return $input
}

# -----------------------------------------------------------------------------
# Flops by domain and their tree
# -----------------------------------------------------------------------------
set domains {}
set ::leaf_flops {}
set ::children {}
set ::arrival {}
set ::subtree_sum {}
set ::subtree_count {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set path [tree_path [$inst findITerm CLK]]
    if {$path eq ""} {
        error "scan_restitch: no clock tree reaches [$inst getName]"
    }
    dict lappend domains [lindex $path 0] $inst
    dict lappend ::leaf_flops [lindex $path end] $inst
    set time [clock_arrival $inst]
    dict set ::arrival $inst $time
    set parent ""
    foreach node $path {
        if {$parent ne "" && (![dict exists $::children $parent] || $node ni [dict get $::children $parent])} {
            dict lappend ::children $parent $node
        }
        dict incr ::subtree_count $node
        if {![dict exists $::subtree_sum $node]} {
            dict set ::subtree_sum $node 0.0
        }
        dict set ::subtree_sum $node [expr {[dict get $::subtree_sum $node] + $time}]
        set parent $node
    }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set restitched 0
set hop_length 0
foreach spec [flow_setting SCAN_CHAINS] {
    lassign [split $spec :] domain first count
    if {![dict exists $domains $domain]} {
        error "scan_restitch: no scan flop on $domain"
    }
    set total [llength [dict get $domains $domain]]
    set heads {}
    set tails {}
    for {set k 0} {$k < $count} {incr k} {
        set port [expr {$first + $k}]
        lappend heads [chain_head $port]
        lappend tails [chain_tail $port]
    }
    foreach inst [dict get $domains $domain] {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
    }

    set start [[$block findBTerm "scan_in\[$first\]"] getBBox]
    set ::walk_x [$start xMin]
    set ::walk_y [$start yMin]
    set order [walk $domain]
    set mean [expr {[dict get $::subtree_sum $domain] / [dict get $::subtree_count $domain]}]
    if {[llength $order] != $total} {
        error "scan_restitch: the walk of $domain holds [llength $order] of $total flops"
    }

    for {set k 0} {$k < $count} {incr k} {
        set from  [expr {$k * $total / $count}]
        set to    [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $order $from $to]

        # Both ends are port registers, which sign-off holds near the mean
        # arrival, and the walk would put the chain's latest flop first and
        # its earliest last. The flops nearest the mean take the ends, and
        # the end is never a synchronizer's first stage.
        set ranked [lsort -real -index 1 [lmap inst $chain {
            list $inst [expr {abs([dict get $::arrival $inst] - $mean)}]
        }]]
        set head [lindex $ranked 0 0]
        set tail ""
        foreach entry [lrange $ranked 1 end] {
            if {![first_stage_name [[lindex $entry 0] getName]]} {
                set tail [lindex $entry 0]
                break
            }
        }
        if {$tail eq ""} {
            error "scan_restitch: chain $k of $domain has no flop to end on"
        }
        set chain [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $chain $head] $tail]
        set chain [list $head {*}$chain $tail]
        set port [expr {$first + $k}]
        set net [lindex $heads $k]
        set previous ""
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            if {$previous ne ""} {
                incr hop_length [expr {abs([place_x $inst] - [place_x $previous]) + abs([place_y $inst] - [place_y $previous])}]
            }
            set previous $inst
            set net [output_net [$inst findITerm QN] "scan_chain_${port}_[incr restitched]"]
        }

        # The scan-out buffer stays by its port
        set input [lindex $tails $k]
        $input disconnect
        $input connect $net
        puts "scan_restitch: chain $port on $domain, [llength $chain] flops"
    }
}
remove_unloaded_cells
puts [format "scan_restitch: %d flops, %.0f um of hops from flop to flop" $restitched [microns $hop_length]]
