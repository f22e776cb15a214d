# =============================================================================
# picture.tcl
# Layout picture of a placed DEF
# =============================================================================
# Run by openroad with QT_QPA_PLATFORM=offscreen. FLOW_DEF, FLOW_MEMORIES and
# FLOW_IMAGE name the layout, the memory list and the picture.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
if {[info exists ::env(FLOW_VT_LEFS)]} {
    foreach lef $::env(FLOW_VT_LEFS) {
        read_lef $lef
    }
}
set handle [open $::env(FLOW_MEMORIES)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_lef [lindex $line 1]
}
close $handle
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(FLOW_DEF)

file mkdir [file dirname $::env(FLOW_IMAGE)]
set resolution 0.1
if {[info exists ::env(FLOW_IMAGE_RESOLUTION)]} {
    set resolution $::env(FLOW_IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(FLOW_IMAGE)
