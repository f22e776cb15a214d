# =============================================================================
# pdn.tcl
# Power grid of the lane
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

load_stage

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Rails, M5 and M6 straps, supply pins on M6
# -----------------------------------------------------------------------------
define_pdn_grid -name lane -voltage_domains CORE -pins [flow_setting PDN_PIN_LAYER]
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Memories: their M4 rails join the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
    -halo {0.54 0.54 0.54 0.54} -default
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

save_stage
