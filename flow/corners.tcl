# =============================================================================
# corners.tcl
# Slow and fast corners in one session
# =============================================================================
# Sourced after common.tcl by the stages from the clock tree on. Setup is
# judged at the slow corner and hold at the fast one, so both are loaded.

set corner_pvt {slow SS fast FF}

# Views of a hardened block are named *_slow.lib; the fast view lies beside it
proc corner_libs {corner} {
    global platform corner_pvt
    set pvt  [dict get $corner_pvt $corner]
    set libs {}
    foreach vt [flow_setting ASAP7_USE_VT LVT] {
        foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                           AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                           SEQ_${vt}_${pvt}_nldm_220123.lib] {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach row [memory_rows] {
        lappend libs [lindex $row 2]
    }
    foreach lib [flow_setting ADDITIONAL_LIBS none] {
        if {$lib eq "none"} continue
        if {$corner ne "slow"} {
            set lib [string map [list _slow.lib _$corner.lib] $lib]
        }
        lappend libs $lib
    }
    return $libs
}

proc read_corners {} {
    global corner_pvt
    define_corners {*}[dict keys $corner_pvt]
    foreach corner [dict keys $corner_pvt] {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Database, both corners, parasitics if given and the constraints. After the
# tree the port budgets count from the mean clock arrival, so the parasitics
# come first.
proc load_corners {tree_built {spef ""}} {
    global corner_pvt
    set ::clock_tree_built $tree_built
    read_corners
    read_db [flow_setting FLOW_IN]
    if {$spef ne ""} {
        foreach corner [dict keys $corner_pvt] {
            read_spef -corner $corner $spef
        }
    }
    load_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_rc -clock -layer [flow_setting CLOCK_WIRE_LAYER]
}

# -----------------------------------------------------------------------------
# Figures of a stage
# -----------------------------------------------------------------------------
proc vt_share {tag} {
    set total 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr total
        if {[string match *_ASAP7_75t_$tag [$master getName]]} {
            incr count
        }
    }
    return [expr {$total ? 100.0 * $count / $total : 0.0}]
}

proc corner_slack {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [list [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                         [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
    error "corners: no corner $corner"
}

proc stage_summary {stage} {
    set reports [flow_setting FLOW_REPORTS]
    file mkdir $reports
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set handle [open $reports/${stage}_summary.txt w]
    puts $handle [format "cells           %d" $cells]
    puts $handle [format "cell_area_um2   %.1f" $area]
    puts $handle [format "slvt_pct        %.1f" [vt_share SL]]
    foreach corner {slow fast} {
        lassign [corner_slack $corner max] wns tns
        puts $handle [format "setup_wns_%s_ps %.1f" $corner $wns]
        puts $handle [format "setup_tns_%s_ps %.1f" $corner $tns]
        lassign [corner_slack $corner min] wns tns
        puts $handle [format "hold_wns_%s_ps  %.1f" $corner $wns]
        puts $handle [format "hold_tns_%s_ps  %.1f" $corner $tns]
    }
    close $handle
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_clock_skew -digits 1 > $reports/${stage}_skew.txt
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules; each corner reads the same file
proc extract_corners {spef} {
    global platform corner_pvt
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner [dict keys $corner_pvt] {
        read_spef -corner $corner $spef
    }
    read_sdc [flow_setting FLOW_SDC]
    set_propagated_clock [all_clocks]
}
