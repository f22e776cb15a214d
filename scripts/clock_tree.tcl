# =============================================================================
# clock_tree.tcl
# Insertion delay and skew of a level's clock tree
# =============================================================================
# Run by sta. TREE_LEVEL names the level, TREE_NETLIST and TREE_SPEF its final
# netlist and parasitics, TREE_EXTRA_LIBS the views of blocks below it and
# FLOW_MEMORIES the memories' views. Reports, for every clock at SS, the
# smallest and largest insertion delay to its sinks and their skew. Exits 1 if
# a clock has no built tree (insertion under 50 ps), if the skew exceeds 10%
# of the period, or on anything it can't read.

proc stop {text} {
    puts "FAIL clock tree: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

set level [input TREE_LEVEL]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries, netlist, parasitics, constraints
# -----------------------------------------------------------------------------
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/asap7sc7p5t_$group
    }
}
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    read_liberty [lindex $line 2]
}
close $handle
if {[info exists ::env(TREE_EXTRA_LIBS)]} {
    foreach lib $::env(TREE_EXTRA_LIBS) {
        read_liberty $lib
    }
}
foreach file [list [input TREE_NETLIST] [input TREE_SPEF]] {
    if {![file readable $file]} {
        stop "$file can't be read"
    }
}
read_verilog [input TREE_NETLIST]
if {[catch {link_design $level} message]} {
    stop "$level does not link: $message"
}
if {[catch {read_spef [input TREE_SPEF]} message]} {
    stop "parasitics: $message"
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $level.func.sdc]
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Latency and skew of every clock
# -----------------------------------------------------------------------------
set failed 0
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 1
    set text [sta::redirect_string_end]
    set rise [lindex [split [string map {"fall -> fall" \x01} $text] \x01] 0]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> low high]} {
        stop "no latency of $name in the report"
    }
    if {![regexp -line {^\s*(-?[0-9.]+) skew$} $rise -> skew]} {
        stop "no skew of $name in the report"
    }
    puts [format "%s: insertion %.1f to %.1f ps, skew %.1f ps" $name $low $high $skew]
    if {$high < 50} {
        puts "FAIL $name: no built tree (insertion [format %.1f $high] ps)"
        set failed 1
    } elseif {$skew > 0.1 * $period} {
        puts "FAIL $name: skew [format %.1f $skew] ps above 10% of the period"
        set failed 1
    } else {
        puts "PASS $name"
    }
}
puts "clock tree $level: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
