# =============================================================================
# clock_gates.tcl
# Root clock gates placed at the lanes' clock pins
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set halo  [dbu [flow_setting MACRO_ROWS_HALO_Y]]

# -----------------------------------------------------------------------------
# Rows and cells that are already placed
# -----------------------------------------------------------------------------
proc overlaps {x1 y1 x2 y2} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            return $inst
        }
    }
    return ""
}

# The row nearest the pin on the spine side of the lane, and the first free
# site from the pin's x, eastward then westward
proc gate_location {master pin_x pin_y facing} {
    set block [ord::get_db_block]
    set width [$master getWidth]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$facing eq "south" && [$box yMax] > $pin_y - $::halo} continue
        if {$facing eq "north" && [$box yMin] < $pin_y + $::halo} continue
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
        set distance [expr {$facing eq "south" ? $pin_y - [$box yMax] : [$box yMin] - $pin_y}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock_gates: no row beside the clock pin at [microns $pin_x] [microns $pin_y]"
    }
    set box  [$best getBBox]
    set site [[$best getSite] getWidth]
    set x0   [expr {[$box xMin] + $site * round(double($pin_x - $width / 2 - [$box xMin]) / $site)}]
    for {set step 0} {$step < 200} {incr step} {
        foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
            if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
            if {[overlaps $x [$box yMin] [expr {$x + $width}] [$box yMax]] eq ""} {
                return [list $x [$box yMin] [$best getOrient]]
            }
        }
    }
    error "clock_gates: no free site beside the clock pin at [microns $pin_x] [microns $pin_y]"
}

# -----------------------------------------------------------------------------
# One gate at each lane's clock pin
# -----------------------------------------------------------------------------
# The gate's output net then stays a few microns long, so the lane's tree
# starts at its pin and the top's tree reaches the gate across the spine.
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqe_lane"} continue
    set pin  [$inst findITerm clk]
    set net  [$pin getNet]
    set gate [net_driver $net]
    if {$gate eq "" || [cell_kind [[[$gate getInst] getMaster] getName]] ne "clock_gate"} {
        error "clock_gates: the clock pin of [$inst getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
        error "clock_gates: the gated clock of [$inst getName] has other loads"
    }
    set gate [$gate getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        error "clock_gates: no shape for the clock pin of [$inst getName]"
    }
    set facing [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    lassign [gate_location [$gate getMaster] $pin_x $pin_y $facing] x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    puts [format "clock_gates: %s at %.3f %.3f, %.2f um from the clock pin of %s" [$gate getName] \
        [microns $x] [microns $y] [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] [$inst getName]]
    incr placed
}
if {$placed != 8} {
    error "clock_gates: expected 8 lanes, found $placed"
}

save_stage
