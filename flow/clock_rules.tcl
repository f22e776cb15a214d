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

save_stage
