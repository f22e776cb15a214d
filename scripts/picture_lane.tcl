# =============================================================================
# picture_lane.tcl
# Routed lane picture with its cells coloured by unit
# =============================================================================
# Run by openroad -gui -exit with QT_QPA_PLATFORM=offscreen, since highlights
# need the GUI. FLOW_DEF, FLOW_MEMORIES, FLOW_IMAGE and FLOW_IMAGE_WIDTH as
# for picture_top.tcl. Under -gui, exit gives status 0 whatever its argument,
# so an error is raised again and -exit ends the session with status 1.

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    set handle [open $::env(FLOW_MEMORIES)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        read_lef [lindex $line 1]
    }
    close $handle
    read_def $::env(FLOW_DEF)
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in $::env(FLOW_DEF)"
    }

    # =========================================================================
    # Units
    # =========================================================================
    # Flat synthesis names registers after their unit and leaves most gates
    # nameless, so a unit is drawn by its registers and named cells, and the
    # nameless gates are counted under none. The legend colour is the
    # highlight group's colour as drawn over a cell.
    set units {
        {{link receiver}        0  #4ed150  {link_*}}
        {{stream buffers}       5  #4e904e  {gen_term*.buffer.*}}
        {{decoder 0}            2  #4ed1d3  {gen_term??0??.decoder.*}}
        {{decoder 1}            7  #6a6aff  {gen_term??1??.decoder.*}}
        {{decoder 2}           11  #4e9091  {gen_term??2??.decoder.*}}
        {{decoder 3}           14  #9a6ad0  {gen_term??3??.decoder.*}}
        {{merge tree}           3  #d14ed3  {gen_leaf* root.*}}
        {{feature store}        8  #d1a350  {feature_store.*}}
        {{term scorers}         4  #d14e50  {gen_scorer*}}
        {{score pipeline}      10  #b0d150  {length_norm.* tf_delay.* side_delay.* score_valid* score_sum.*}}
        {{top-k list}          12  #e1b4bf  {topk.*}}
        {{status and control}  13  #b08a6a  {result_tx.* result_ready* reset_n* sts_* drained_* payload_* held_history*}}
        {{hold buffers}         1  #e0e060  {hold*}}
    }

    # Cells that no unit takes, by kind
    set unclaimed {
        {{nameless gates}       {_*_}}
        {{clock gates}          {clockgate*}}
        {{clock-tree buffers}   {clkbuf*}}
        {{other repair buffers} {rebuffer* input* output* load_slew* scan_out_*_buffer}}
        {{remapped gates}       {remap*}}
    }

    # Each standard cell goes to the one unit that matches it. Fill, tap and
    # end-cap cells are left out, as in the cell counts of the specification,
    # and macros are counted apart.
    foreach unit $units {
        set count([lindex $unit 0]) 0
        set matched([lindex $unit 0]) 0
    }
    foreach kind [concat $unclaimed {{other {}}}] {
        set none([lindex $kind 0]) 0
    }
    set cells 0
    set macros {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set owner ""
        foreach unit $units {
            foreach pattern [lindex $unit 3] {
                if {![string match $pattern $name]} continue
                if {$owner ne "" && $owner ne [lindex $unit 0]} {
                    error "$name matches both $owner and [lindex $unit 0]"
                }
                set owner [lindex $unit 0]
            }
        }
        if {$owner ne ""} {
            incr matched($owner)
        }

        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        incr cells
        if {$owner ne ""} {
            incr count($owner)
            continue
        }
        set kind other
        foreach entry $unclaimed {
            foreach pattern [lindex $entry 1] {
                if {$kind eq "other" && [string match $pattern $name]} {
                    set kind [lindex $entry 0]
                }
            }
        }
        incr none($kind)
    }

    # The highlight query must find exactly the instances counted above
    foreach unit $units {
        lassign $unit name group colour patterns
        set found 0
        foreach pattern $patterns {
            incr found [select -type Inst -name $pattern -highlight $group]
        }
        gui::clear_selections
        if {$count($name) == 0} {
            error "unit $name: no standard cell matches $patterns"
        }
        if {$found != $matched($name)} {
            error "unit $name: the highlight found $found instances, the count $matched($name)"
        }
    }

    # =========================================================================
    # Cell counts
    # =========================================================================
    set total_none 0
    foreach kind [array names none] {
        incr total_none $none($kind)
    }
    puts [format "picture_lane: %-36s %7s" unit cells]
    foreach unit $units {
        puts [format "picture_lane: %-36s %7d" [lindex $unit 0] $count([lindex $unit 0])]
    }
    puts [format "picture_lane: %-36s %7d" none $total_none]
    foreach kind [concat $unclaimed {{other {}}}] {
        puts [format "picture_lane:   %-34s %7d" [lindex $kind 0] $none([lindex $kind 0])]
    }
    puts [format "picture_lane: %-36s %7d" total $cells]
    puts [format "picture_lane: %-36s %7d" macros [llength $macros]]

    # =========================================================================
    # Macros and pins
    # =========================================================================
    # Macros are named by role, since their instance names are cut short at
    # this scale
    foreach inst $macros {
        set name [$inst getName]
        if {[regexp {gen_bank\D*(\d+)} $name -> index]} {
            set role "bank $index"
            set size 11
        } elseif {[regexp {gen_term\D*(\d+)\D*buffer} $name -> index]} {
            set role "buffer $index"
            set size 9
        } else {
            error "macro $name has no role"
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        add_label -position [list $x $y] -anchor center -color white -size $size $role
    }

    # Pin markers follow their layer, which also carries lower supply
    # straps, so each signal pin gets a marker of its own below the die.
    # Link pins take the colour of the link receiver, result and status
    # pins that of status and control.
    array set pin_x {link {} result {} other {}}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        switch -glob [$bterm getName] {
            lnk_*   {set side link;   set colour #4ed150}
            res_*   {set side result; set colour #b08a6a}
            sts_*   {set side other;  set colour #b08a6a}
            default {set side other;  set colour white}
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [ord::dbu_to_microns [$box yMin]]
            add_label -position [list $x [expr {$y - 0.4}]] -anchor "top center" -color $colour -size 7 "\u25b2"
            lappend pin_x($side) $x
        }
    }

    # Link and result pins named below the middle of their span
    foreach {side text colour} {link "link pins" #4ed150 result "result pins" #b08a6a} {
        if {[llength $pin_x($side)] == 0} {
            error "no $side pin in $::env(FLOW_DEF)"
        }
        set middle [expr {([tcl::mathfunc::min {*}$pin_x($side)] + [tcl::mathfunc::max {*}$pin_x($side)]) / 2}]
        add_label -position [list $middle -4.5] -anchor "top center" -color $colour -size 11 $text
    }

    # =========================================================================
    # Display
    # =========================================================================
    # Top supply layer, the highest that carries a supply wire
    set supply ""
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {$supply eq "" || [$layer getRoutingLevel] > [$supply getRoutingLevel]} {
                    set supply $layer
                }
            }
        }
    }
    if {$supply eq ""} {
        error "no supply wire in $::env(FLOW_DEF)"
    }
    set supply_name [$supply getName]
    puts "picture_lane: supply straps drawn on $supply_name"

    # Fill cells and signal and clock wires hidden. Of the supply only the
    # top layer's straps are drawn, in a dim colour so that the cells below
    # stay visible.
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && $layer ne $supply} {
            gui::set_display_controls "Layers/[$layer getName]" visible false
        }
    }
    gui::set_display_controls "Layers/$supply_name" color #5a5a78

    # Legend east of the die
    set die [$block getDieArea]
    set right [ord::dbu_to_microns [$die xMax]]
    set top [ord::dbu_to_microns [$die yMax]]
    set legend_y [expr {$top - 3}]
    set extra [list {{other cells} {} #a0a0a4} [list "$supply_name supply straps" {} #7a7aa0]]
    foreach unit [concat $units $extra] {
        add_label -position [list [expr {$right + 3}] $legend_y] -anchor "left center" \
            -color [lindex $unit 2] -size 11 [lindex $unit 0]
        set legend_y [expr {$legend_y - 5}]
    }

    set area [list -1 -8 [expr {$right + 42}] [expr {$top + 1}]]
    set width 1200
    if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
        set width $::env(FLOW_IMAGE_WIDTH)
    }
    file mkdir [file dirname $::env(FLOW_IMAGE)]
    file delete $::env(FLOW_IMAGE)
    save_image -area $area -width $width $::env(FLOW_IMAGE)
    if {![file exists $::env(FLOW_IMAGE)] || [file size $::env(FLOW_IMAGE)] == 0} {
        error "no picture written to $::env(FLOW_IMAGE)"
    }
} message]} {
    puts "picture_lane: $message"
    error $message
}
exit
