# =============================================================================
# handoff_netlist.tcl
# Final netlist without physical-only cells
# =============================================================================
# Run by the place-and-route tool with FLOW_IN (the final database) and
# HANDOFF_OUT. Fillers and taps have no timing view, so a timer would take
# them for black boxes; cells without a signal pin are left out.
read_db $::env(FLOW_IN)

foreach inst [[ord::get_db_block] getInsts] {
    set signals 0
    foreach pin [[$inst getMaster] getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(HANDOFF_OUT)
