# =============================================================================
# pdn.tcl
# Power grid of the lane and of the top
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

if {$level eq "iqe_lane"} {
    # -------------------------------------------------------------------------
    # Lane: rails, M5 and M6 straps, supply pins on M6
    # -------------------------------------------------------------------------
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
}

if {$level eq "iqe_top"} {
    # -------------------------------------------------------------------------
    # Top: rails and M5 and M6 straps in the spine and channels, M7 over all,
    # M8 and M9 for supply only
    # -------------------------------------------------------------------------
    define_pdn_grid -name top -voltage_domains CORE
    add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
    add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M6}
    # Default V6 arrays break the cut spacing rule; V8 arrays break the wires
    # check of the GDS
    add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid top -layers {M7 M8}
    add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

    # Lanes: their M6 supply pins join the M7 straps that cross them
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells iqe_lane -halo {0.54 0.54 0.54 0.54}
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
}

pdngen

save_stage
