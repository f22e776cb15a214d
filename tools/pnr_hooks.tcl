# =============================================================================
# pnr_hooks.tcl
# Layout tool commands beyond OpenROAD's
# =============================================================================

# Hold repair of laypnr keeps slack in hand at ends that already meet the
# margin unless told otherwise, which cost the lane about 900 delay cells on
# its routed database in run 015.
set hold_repair_options {-hold_missed_only}

# Register and gate pins reached from the given ports through logic
proc fanout_endpoints {ports} {
    return [get_fanout -from $ports -endpoints_only -flat]
}

# Design repair of laypnr also buffers nets that run into or over hardened
# blocks against switching neighbours, which no limit of the libraries or
# constraints asks for. At the top that was 4,101 buffers at global route in
# run 016. Repairs keep to the slew, capacitance and fanout limits.
proc repair_to_limits {} {
    set_signoff_parts -noise_cures 0
}
