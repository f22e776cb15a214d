# =============================================================================
# iqe_top.func.sdc
# Top sign-off constraints, func mode
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] iqe_top.sdc]
