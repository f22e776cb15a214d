# =============================================================================
# pdn_top.tcl
# Power grid of the top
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
# Rails, M5 and M6 straps in the spine and channels, M7 over all
# -----------------------------------------------------------------------------
# Each lane draws about 78 mA at its M6 pins. M7 to M9 have 0.4 ohm a square,
# so M7 straps stand every 3.6 um of each rail, three times the first grid,
# and M8 and M9 straps take the widest allowed, 2 um, every 10 um: at 0.544 um
# M7 and 1.6 um M8 and M9 every 25 um the top dropped 6.5% at the lanes'
# centres, a third in each layer.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 3.6  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 10.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 10.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; V8 arrays break the wires
# check of the GDS
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Lanes: their M6 supply pins join the M7 straps that cross them
# -----------------------------------------------------------------------------
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells iqe_lane -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

save_stage
