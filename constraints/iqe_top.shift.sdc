# =============================================================================
# iqe_top.shift.sdc
# Top sign-off constraints, shift mode
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] iqe_top.sdc]
