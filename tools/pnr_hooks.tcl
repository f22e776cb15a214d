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
