# =============================================================================
# iqe_lane.func.sdc
# Lane sign-off constraints, func mode
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] iqe_lane.sdc]
