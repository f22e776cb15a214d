# =============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# =============================================================================
# Settings come from the environment (tools/tools.mk exports them):
#   SYNTH_TOP SYNTH_RTL SYNTH_SDC SYNTH_MEMORIES SYNTH_OUT
#   SYNTH_VT SYNTH_BLACKBOX SYNTH_EXTRA_LIBS SYNTH_THREADS SYNTH_EFFORT

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top       [setting SYNTH_TOP]
set out       [setting SYNTH_OUT]
set platform  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

set_thread_count [setting SYNTH_THREADS 8]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells first, since the first library sets the units (ps, fF). LVT
# is read ahead of SLVT so that LVT wins where both serve.
foreach vt [setting SYNTH_VT LVT] {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/asap7sc7p5t_[subst $group]
    }
}

# Memories of the release list, withdrawn shapes already removed
set handle [open [setting SYNTH_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_liberty [lindex $line 2]
}
close $handle

# Hardened blocks below this level
foreach lib [setting SYNTH_EXTRA_LIBS none] {
    if {$lib ne "none"} {
        read_liberty $lib
    }
}

# Flops without a scan twin and the smallest drives.
# Scan flops are placed by the scan swap after the floorplan.
set_dont_use {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# Registers stay as written, with their own polarity, so that the equivalence
# check and the sign-off RTL check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach box [setting SYNTH_BLACKBOX none] {
    if {$box ne "none"} {
        lappend blackboxes -blackbox $box
    }
}
read_rtl -top $top {*}$blackboxes {*}[setting SYNTH_RTL]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates, the lane's root gates among them, stay as placed
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Inferred clock gates on register groups of eight bits and more
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_hints $out/hints

report_results
report_cell_usage
write_netlist $out/synth.v
