# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location, one clock domain each
# =============================================================================
# Sourced by place.tcl after the first global placement. SCAN_CHAINS lists
# DOMAIN:FIRST_PORT:COUNT; chain k of a domain runs from scan_in[FIRST_PORT+k]
# to scan_out[FIRST_PORT+k].

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Scan flops by clock domain
# -----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
        error "scan_stitch: no clock port reaches [$inst getName]"
    }
    dict lappend domains $source $inst
}

proc place_x {inst} { lindex [$inst getLocation] 0 }
proc place_y {inst} { lindex [$inst getLocation] 1 }

# A synchronizer's first stage may not end a chain, since its output is
# not a settled value in the capture cycle.
proc first_stage {inst} {
    return [first_stage_name [$inst getName]]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# The domain's flops are cut into strips of equal count from west to east.
# Each chain climbs the west half of its strip and comes back down the east
# half, so that both ends lie at the spine edge.
proc strip_order {flops} {
    set band [dbu 2.7]
    set flops [lsort -integer -command {apply {{a b} {expr {[place_x $a] - [place_x $b]}}}} $flops]
    set half [expr {[llength $flops] / 2}]
    set up   [lrange $flops 0 [expr {$half - 1}]]
    set down [lrange $flops $half end]
    set order {}
    foreach {side sense} [list $up increasing $down decreasing] {
        set rows {}
        foreach inst $side {
            dict lappend rows [expr {[place_y $inst] / $band}] $inst
        }
        set turn 0
        foreach key [lsort -integer -$sense [dict keys $rows]] {
            set row [lsort -command {apply {{a b} {expr {[place_x $a] - [place_x $b]}}}} [dict get $rows $key]]
            if {$turn} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set turn [expr {!$turn}]
        }
    }
    return $order
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set chains 0
set stitched 0
foreach spec [flow_setting SCAN_CHAINS] {
    lassign [split $spec :] domain first count
    if {![dict exists $domains $domain]} {
        error "scan_stitch: no scan flop on $domain"
    }
    set flops [lsort -integer -command {apply {{a b} {expr {[place_x $a] - [place_x $b]}}}} [dict get $domains $domain]]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set from  [expr {$k * $total / $count}]
        set to    [expr {($k + 1) * $total / $count - 1}]
        set chain [strip_order [lrange $flops $from $to]]
        if {[first_stage [lindex $chain end]]} {
            set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
        }
        set port [expr {$first + $k}]

        # scan_in to the first flop, then QN to SI along the chain
        set net [port_net "scan_in\[$port\]"]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $net
            set net [output_net [$inst findITerm QN] "scan_chain_${port}_[incr stitched]"]
        }

        # The last QN reaches scan_out through a buffer of its own
        set out [$block findBTerm "scan_out\[$port\]"]
        if {$out eq "NULL"} {
            error "scan_stitch: no port scan_out\[$port\]"
        }
        if {[$out getNet] ne "NULL"} {
            $out disconnect
        }
        set port_net [odb::dbNet_create $block "scan_out_${port}_port"]
        $out connect $port_net
        set buffer [odb::dbInst_create $block [$db findMaster [flow_setting SCAN_OUT_BUFFER BUFx2_ASAP7_75t_L]] "scan_out_${port}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set last [lindex $chain end]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan_stitch: chain $port on $domain, [llength $chain] flops"
        incr chains
    }
}
remove_unloaded_cells
global_connect
puts "scan_stitch: $chains chains, $stitched flops"
