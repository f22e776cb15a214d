# =============================================================================
# common.tcl
# Libraries, design and constraints for every stage
# =============================================================================

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flow: $name is not set"
    }
    return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] cell_kinds.tcl]
set level    [flow_setting FLOW_LEVEL]
set_thread_count [flow_setting NUM_CORES 8]

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt [flow_setting ASAP7_USE_VT LVT] {
        set tag [string map {LVT L SLVT SL RVT R} $vt]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach row [memory_rows] {
        read_lef [lindex $row 1]
    }
    foreach lef [flow_setting ADDITIONAL_LEFS none] {
        if {$lef ne "none"} {
            read_lef $lef
        }
    }
}

# Shapes of the release list, withdrawn ones already removed
proc memory_rows {} {
    set rows {}
    set handle [open [flow_setting FLOW_MEMORIES]]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        lappend rows $line
    }
    close $handle
    return $rows
}

# -----------------------------------------------------------------------------
# Timing views of one corner (TIMING_CORNER, SS by default)
# -----------------------------------------------------------------------------
# Standard cells first: they set the units (ps, fF), and the memories' views
# are in ns.
proc read_timing {} {
    read_cell_timing
    foreach row [memory_rows] {
        read_liberty [lindex $row 2]
    }
    foreach lib [flow_setting ADDITIONAL_LIBS none] {
        if {$lib ne "none"} {
            read_liberty $lib
        }
    }
}

proc read_cell_timing {} {
    global platform
    foreach vt [flow_setting ASAP7_USE_VT LVT] {
        set pvt [flow_setting TIMING_CORNER SS]
        foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                           AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                           SEQ_${vt}_${pvt}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
}

# -----------------------------------------------------------------------------
# Stage database in, constraints and wire values
# -----------------------------------------------------------------------------
proc load_stage {} {
    global platform
    read_timing
    read_db [flow_setting FLOW_IN]
    load_constraints
}

proc load_constraints {} {
    global platform
    read_sdc [flow_setting FLOW_SDC]
    source $platform/setRC.tcl
    set_dont_use [flow_setting DONT_USE_CELLS]
}

proc save_stage {} {
    set out [flow_setting FLOW_OUT]
    write_db  $out.odb
    write_def $out.def
}

# -----------------------------------------------------------------------------
# Scan twins
# -----------------------------------------------------------------------------
# Every plain flop of the netlist has a scan flop of the same drive and
# threshold; both give QN, so the data polarity is kept.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
        return SDFLx${drive}_ASAP7_75t_$vt
    }
    return ""
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Ties and buffers that an edit left without a load, repeated down the cone
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match TIE* $master] && ![cell_is_repeater $master]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
                set removed 1
            }
        }
    }
}

# The clock port that reaches a register's clock pin, through gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[cell_kind [$master getName]] eq "clock_gate"} {
            set iterm [$inst findITerm [clock_gate_pin [$master getName] clock]]
        } elseif {[cell_is_repeater [$master getName]]} {
            set iterm [$inst findITerm [lindex [repeater_pins $master] 0]]
        } else {
            return ""
        }
    }
    return ""
}

# Clock pins of registers, gates and macros, found from the clock ports
# through buffers, inverters and clock gates
proc clock_sink_pins {} {
    set pins {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[cell_is_repeater [$master getName]]} {
                lappend nets [[$inst findITerm [lindex [repeater_pins $master] 1]] getNet]
                continue
            }
            lappend pins $iterm
            if {[cell_kind [$master getName]] eq "clock_gate"
                && [[$iterm getMTerm] getName] eq [clock_gate_pin [$master getName] clock]} {
                set output [$inst findITerm [clock_gate_pin [$master getName] out]]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

# A synchronizer's first stage, by the name pattern of its register
proc first_stage_name {name} {
    set pattern [flow_setting SCAN_SYNC_FIRST none]
    return [expr {$pattern ne "none" && [string match $pattern $name]}]
}
