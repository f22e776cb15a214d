# =============================================================================
# picture_top.tcl
# Routed top picture with its units coloured
# =============================================================================
# Run by openroad -gui -exit with QT_QPA_PLATFORM=offscreen, since highlights
# need the GUI. FLOW_DEF, FLOW_MEMORIES, ADDITIONAL_LEFS and FLOW_IMAGE as for
# picture.tcl. Under -gui, exit gives status 0 whatever its argument, so an
# error is raised again and -exit ends the session with status 1.

source [file join [file dirname [info script]] .. flow cell_kinds.tcl]

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz
                   OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
    set handle [open $::env(FLOW_MEMORIES)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        read_lef [lindex $line 1]
    }
    close $handle
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOW_DEF)

    # Units, one highlight group each
    set units {
        {g_column*u_station*}
        {g_column*u_merge* g_pair*u_merge* u_merge_root*}
        {g_lane*u_adapter*}
        {u_ingress*}
        {u_egress*}
        {u_regs* u_bridge*}
        {g_lane*u_gate*}
        {clkbuf* rootbuf* *clk*buf*}
    }
    set group 0
    foreach patterns $units {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
        gui::clear_selections
        incr group
    }

    # The root clock gates are too small to see at this scale, so a marker
    # runs from each gate to the clock pin of its lane
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match {g_lane*u_gate*} [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[cell_kind $master] ne "clock_gate"} continue
        set gclk [[$inst findITerm [clock_gate_pin $master out]] getNet]
        lassign [$inst getLocation] gate_x gate_y
        foreach lane [$block getInsts] {
            if {[[$lane getMaster] getName] ne "iqe_lane"} continue
            set pin [$lane findITerm clk]
            lassign [$pin getAvgXY] found pin_x pin_y
            if {!$found} continue
            set net [$pin getNet]
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal]} continue
                set input "NULL"
                if {[cell_is_repeater [[$driver getMaster] getName]]} {
                    set input [$driver findITerm [lindex [repeater_pins [$driver getMaster]] 0]]
                }
                if {$driver eq $inst || ($input ne "NULL" && [$input getNet] eq $gclk)} {
                    gui::add_ruler [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] \
                        [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y] "gate"
                }
            }
        }
    }

    # Fill and signal wires hidden, and the supply drawn on M9 alone, so that
    # the cells below stay visible
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
        gui::set_display_controls "Layers/$layer" visible false
    }

    set box [$block getDieArea]
    set area [list 0 0 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    file mkdir [file dirname $::env(FLOW_IMAGE)]
    save_image -area $area -width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}] $::env(FLOW_IMAGE)
} message]} {
    puts "picture_top: $message"
    error $message
}
exit
