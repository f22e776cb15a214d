# =============================================================================
# floorplan.tcl
# Die, rows, macros, pins and taps
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

read_physical
read_timing
read_verilog [flow_setting FLOW_NETLIST]
link_design $level
load_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# -----------------------------------------------------------------------------
# Area after the scan swap
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------
# The outline was fixed at RTL freeze and comes from the settings, so that an
# ECO or an RTL fix leaves it where it is. The starting utilization that it
# gives is reported, and the floorplan check holds it to the specification's.
set row_h  0.27
set site_w 0.054
lassign [flow_setting DIE_AREA]  die_x0 die_y0 die_x1 die_y1
lassign [flow_setting CORE_AREA] core_x0 core_y0 core_x1 core_y1
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# A lane's core is a whole number of row pairs high, so that a mirrored copy
# keeps its rails in step.
set rows [expr {$core_height / $row_h}]
if {abs($rows - round($rows)) > 1e-6 || ($level eq "iqe_lane" && int(round($rows)) % 2 != 0)} {
    error "floorplan: core height $core_height um is not a whole number of [expr {$level eq "iqe_lane" ? "row pairs" : "rows"}]"
}
set sites [expr {$core_width / $site_w}]
if {abs($sites - round($sites)) > 1e-6} {
    error "floorplan: core width $core_width um is not a whole number of sites"
}

if {$level eq "iqe_top"} {
    # Four lanes and three channels must fit the core's width, and the spine
    # takes the height that the two lane rows leave.
    lassign [master_size iqe_lane] lane_w lane_h
    set channel [flow_setting LANE_CHANNEL]
    if {4 * $lane_w + 3 * $channel + 0.432 > $core_width + 1e-6} {
        error "floorplan: four lanes and three channels need [expr {4 * $lane_w + 3 * $channel + 0.432}] um, the core has $core_width um"
    }
    set spine [expr {$core_height - 2 * $lane_h}]
}

initialize_floorplan -site [flow_setting PLACE_SITE] \
    -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$level eq "iqe_top"} {
    puts [format "floorplan: spine %.3f um high between the lane rows" $spine]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Soft keep-out along a macro's pin edge, left free for hold buffers
proc keep_pin_channel {inst} {
    set box    [$inst getBBox]
    set halo   [dbu [flow_setting MACRO_ROWS_HALO_X]]
    set width  [dbu [flow_setting MACRO_PIN_CHANNEL]]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [expr {[$box xMin] - $halo - $width}]
        set x2 [expr {[$box xMin] - $halo}]
    } else {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {[$box xMax] + $halo + $width}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

set core [$block getCoreArea]
set x0 [microns [$core xMin]]
set y0 [microns [$core yMin]]
set x1 [microns [$core xMax]]
set y1 [microns [$core yMax]]

if {$level eq "iqe_lane"} {
    set buffers [instances_of fakeregfile_128x64]
    set banks   [instances_of fakeram_256x64]
    if {[llength $buffers] != 4 || [llength $banks] != 4} {
        error "floorplan: expected 4 stream buffers and 4 feature banks, found [llength $buffers] and [llength $banks]"
    }
    lassign [master_size fakeregfile_128x64] buffer_w buffer_h
    lassign [master_size fakeram_256x64]     bank_w bank_h
    set stack   [flow_setting MACRO_STACK_GAP]
    set channel [flow_setting MACRO_CHANNEL]

    # The memories' M4 pins lie 0.012 um above multiples of the M4 track
    # pitch (0.048 um) from their origin, as do the tracks from the die's, so
    # each memory's y is a multiple of that pitch or the router finds no way in.
    set pitch 0.048

    # Stream buffers, two stacked in each spine-side corner, pins towards the decoders
    set low  [expr {$pitch * ceil($y0 / $pitch - 1e-6)}]
    set rows [list $low [expr {$pitch * ceil(($low + $buffer_h + $stack) / $pitch - 1e-6)}]]
    foreach inst [lrange $buffers 0 1] y $rows {
        place_macro -macro_name [$inst getName] -location [list $x0 $y] -orientation MY -exact
    }
    foreach inst [lrange $buffers 2 3] y $rows {
        place_macro -macro_name [$inst getName] -location [list [expr {$x1 - $buffer_w}] $y] -orientation R0 -exact
    }

    # Feature banks, a pair on each far flank, pins towards the scorer
    set y [expr {$pitch * floor(($y1 - $bank_h) / $pitch + 1e-6)}]
    foreach inst [lrange $banks 0 1] x [list $x0 [expr {$x0 + $bank_w + $channel}]] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    }
    foreach inst [lrange $banks 2 3] x [list [expr {$x1 - $bank_w}] [expr {$x1 - 2 * $bank_w - $channel}]] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    }

    foreach inst [concat $buffers $banks] {
        $inst setPlacementStatus FIRM
        keep_pin_channel $inst
    }
}

if {$level eq "iqe_top"} {
    set lanes [instances_of iqe_lane]
    if {[llength $lanes] != 8} {
        error "floorplan: expected 8 lanes, found [llength $lanes]"
    }

    # Lanes 0 to 3 west to east in the north row, R0, and lanes 4 to 7 in the
    # south row, MX, so that every lane's pins face the spine. Each lane
    # starts on a multiple of 0.432 um, where the M5 tracks of lane and top
    # coincide.
    set pitch [expr {$lane_w + $channel}]
    foreach inst $lanes index {0 1 2 3 4 5 6 7} {
        set column [expr {$index % 4}]
        set x [expr {0.432 * ceil(($x0 + $column * $pitch) / 0.432)}]
        if {$index < 4} {
            place_macro -macro_name [$inst getName] -location [list $x [expr {$y1 - $lane_h}]] -orientation R0 -exact
        } else {
            place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation MX -exact
        }
        $inst setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Taps and end caps
# -----------------------------------------------------------------------------
set tap TAPCELL_ASAP7_75t_[string map {LVT L SLVT SL RVT R} [lindex [flow_setting ASAP7_USE_VT LVT] 0]]
tapcell -distance [flow_setting TAPCELL_DISTANCE] \
    -tapcell_master $tap -endcap_master $tap \
    -halo_width_x [flow_setting MACRO_ROWS_HALO_X] \
    -halo_width_y [flow_setting MACRO_ROWS_HALO_Y]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
if {$level eq "iqe_lane"} {
    # Spine edge only, clear of the stream buffers in its corners
    set clear [expr {$buffer_w + [flow_setting MACRO_ROWS_HALO_X] + [flow_setting MACRO_PIN_CHANNEL]}]
    set die_w [microns [[$block getDieArea] xMax]]
    place_pins -hor_layers [flow_setting IO_PLACER_H] -ver_layers [flow_setting IO_PLACER_V] \
        -exclude left:* -exclude right:* -exclude top:* \
        -exclude bottom:0-[expr {$x0 + $clear}] \
        -exclude bottom:[expr {$x1 - $clear}]-$die_w
}

if {$level eq "iqe_top"} {
    # West edge within the spine's height, on M4 and M6. The exclusions
    # count pin centres, so they reach a track past each lane row.
    set die_h [microns [[$block getDieArea] yMax]]
    place_pins -hor_layers [flow_setting IO_PLACER_H] -ver_layers [flow_setting IO_PLACER_V] \
        -exclude top:* -exclude bottom:* -exclude right:* \
        -exclude left:0-[expr {$y0 + $lane_h + 0.1}] \
        -exclude left:[expr {$y1 - $lane_h - 0.1}]-$die_h
}

save_stage
