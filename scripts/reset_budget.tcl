# =============================================================================
# reset_budget.tcl
# Reset pin arrival at the first synchronizer stages
# =============================================================================
# Run by sta, once for each corner, by make reset-budget, which sets
# CHECK_CORNER, CHECK_NETLIST, CHECK_SPEF, CHECK_SDC, CHECK_TIMING_LIBS,
# CHECK_EXTRA_LIBS and FLOW_MEMORIES. Prints the longest arrival from rst_n
# and reg_rst_n at each first synchronizer stage. The hand-off SDC refers the
# pins' input delay to a register clock pin, so the arrival holds that
# register's clock latency; make check-reset-flat gives the wire itself.
# Exits 1 when a pin reaches no first stage or a file can't be read.

proc stop {text} {
    puts "FAIL $::env(CHECK_CORNER): $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc readable {name} {
    set path [input $name]
    if {![file readable $path]} {
        stop "$path can't be read"
    }
    return $path
}

set corner [input CHECK_CORNER]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group [list INVBUF_LVT_${corner}_nldm_220122.lib.gz SIMPLE_LVT_${corner}_nldm_211120.lib.gz \
                   AO_LVT_${corner}_nldm_211120.lib.gz OA_LVT_${corner}_nldm_211120.lib.gz] {
    lappend libs $platform/asap7sc7p5t_$group
}
lappend libs [file join [input CHECK_TIMING_LIBS] asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
set handle [open [readable FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend libs [lindex $line 2]
}
close $handle
lappend libs {*}[input CHECK_EXTRA_LIBS]
foreach lib $libs {
    if {![file readable $lib]} {
        stop "$lib can't be read"
    }
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
read_verilog [readable CHECK_NETLIST]
link_design iqe_top
read_spef [readable CHECK_SPEF]
read_sdc [readable CHECK_SDC]
sta::set_analysis_type_cmd on_chip_variation

# -----------------------------------------------------------------------------
# Pin to first stage
# -----------------------------------------------------------------------------
set firsts [get_cells -quiet {u_bridge.u_sync_*_pin_*.first_stage*}]
if {[llength $firsts] == 0} {
    stop "no first synchronizer stage in the netlist"
}
foreach pin {rst_n reg_rst_n} {
    set ends [find_timing_paths -from [get_ports $pin] -to $firsts -path_delay max \
        -group_path_count 10 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        stop "$pin reaches no first stage"
    }
    foreach path $ends {
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        puts [format "%-2s %-9s %8.1f ps  slack %8.1f ps  %s" $corner $pin $arrival \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
exit 0
