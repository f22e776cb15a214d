# =============================================================================
# iqe_lane.shift.sdc
# Lane sign-off constraints, shift mode
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] iqe_lane.sdc]
