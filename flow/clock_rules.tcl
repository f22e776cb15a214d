# =============================================================================
# clock_rules.tcl
# Lane clock pins without the tree's spacing rule
# =============================================================================
# The tree gives the net into each lane's clock pin a double-spacing rule.
# That net runs a micron from the buffer beside the pin, and at the lane's
# pin row the rule takes two of the few tracks left between the lane's pins,
# which overflows global routing where a result pin shares the clock pin's
# routing cell. The rule is taken off these nets alone.
source [file join [file dirname [info script]] common.tcl]

load_stage

set block [ord::get_db_block]
set cleared 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqe_lane"} continue
    set net [[$inst findITerm clk] getNet]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "clock_rules: spacing rule taken off $cleared lane clock nets"

# -----------------------------------------------------------------------------
# Ingress bus at double spacing
# -----------------------------------------------------------------------------
# The ingress input stage drives station 0 to 3's bus stage over long wires
# of the spine, every bit on one clock edge. Timed with the coupling of
# same-direction neighbours counted as zero at FF, these paths lost 14.4 ps
# of hold, the most of any net class (run 018; specification, section 8.4).
# Each net from a register of INGRESS_BUS_FROM through buffers and
# inverters to the next register gets double spacing.
set pattern [flow_setting INGRESS_BUS_FROM none]
if {$pattern ne "none"} {
    create_ndr -name bus_spacing -spacing *2
    set ruled 0
    set waiting {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend waiting [$iterm getNet]
            }
        }
    }
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
        dict set seen [$net getName] 1
        assign_ndr -ndr bus_spacing -net [$net getName]
        incr ruled
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![cell_is_repeater [$master getName]]} continue
            set output [[$iterm getInst] findITerm [lindex [repeater_pins $master] 1]]
            if {[$output getNet] ne "NULL"} {
                lappend waiting [$output getNet]
            }
        }
    }
    puts "clock_rules: double spacing on $ruled nets from [flow_setting INGRESS_BUS_FROM]"
}

save_stage
