# =============================================================================
# flat_timing.tcl
# Flat timing of the top with every lane copy
# =============================================================================
# Run by sta, once for each mode (FLAT_MODE func or shift) and corner
# (FLAT_CORNER slow or fast). FLAT_TOP_NETLIST
# and FLAT_LANE_NETLIST are the final netlists, FLAT_TOP_SPEF and
# FLAT_LANE_SPEF their parasitics, each lane copy annotated from the lane's.
# FLOW_MEMORIES lists the memories' views and FLAT_TIMING_LIBS the folder of
# the run-time copies of the kit's views. Exits 1 on negative slack, on a
# register that no clock reaches and on anything that can't be read.

proc stop {text} {
    puts "FAIL flat timing: $text"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    if {$name ni {FLAT_MODE FLAT_CORNER} && ![file readable $::env($name)]} {
        stop "$::env($name) can't be read"
    }
    return $::env($name)
}

set mode [input FLAT_MODE]
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set corner [input FLAT_CORNER]
if {![dict exists {slow SS fast FF} $corner]} {
    stop "unknown corner $corner"
}
set sdc [file join [file dirname [info script]] .. constraints iqe_top.$mode.sdc]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Corners and libraries
# -----------------------------------------------------------------------------
# One corner a session: with both loaded, the lane copies' parasitics reached
# the slow corner alone, and the fast one timed their nets bare, 5 to 6 ps
# worse in hold inside the lanes (run 015). The memories have one view,
# which serves both corners. The kit's
# sequential views are read from run-time copies whose clock gate passes its
# clock with the enable held, as in shift, where the stock views leave every
# register behind a gate without a clock.
define_corners $corner
set timing_libs [input FLAT_TIMING_LIBS]
set memory_libs {}
set handle [open [input FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend memory_libs [lindex $line 2]
}
close $handle
foreach {corner pvt} [list $corner [dict get {slow SS fast FF} $corner]] {
    foreach vt {LVT SLVT} {
        foreach group [list INVBUF_${vt}_${pvt}_nldm_220122.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz \
                           AO_${vt}_${pvt}_nldm_211120.lib.gz OA_${vt}_${pvt}_nldm_211120.lib.gz \
                           SEQ_${vt}_${pvt}_nldm_220123.lib] {
            set lib $platform/asap7sc7p5t_$group
            set copy [file join $timing_libs asap7sc7p5t_$group]
            if {[file exists $copy]} {
                set lib $copy
            }
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $memory_libs {
        read_liberty -corner $corner $lib
    }
}

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog [input FLAT_LANE_NETLIST]
read_verilog [input FLAT_TOP_NETLIST]
if {[catch {link_design iqe_top} message]} {
    stop "iqe_top does not link: $message"
}

set lanes {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical] && [string match iqe_lane* [get_property $cell ref_name]]} {
        lappend lanes $cell
    }
}
if {[llength $lanes] != 8} {
    stop "[llength $lanes] lane copies in the top, 8 planned"
}

# A lane file read with -corner and -path together leaves the lane's nets
# bare and lands on top nets of the same names, so the corner is the only one.
if {[catch {read_spef [input FLAT_TOP_SPEF]} message]} {
    stop "top parasitics: $message"
}
foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path [input FLAT_LANE_SPEF]} message]} {
        stop "lane parasitics on $path: $message"
    }
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The port budgets are taken at the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A driver without parasitics fails the check, unless its net has no load:
# an output that nothing reads has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *:* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        stop "unparsed line of the annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        incr unannotated
        if {$unannotated <= 10} {
            puts "no parasitics: $name"
        }
    }
}
if {$unannotated + $unloaded != $listed} {
    stop "$listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
}
puts "drivers without parasitics: $unannotated loaded, $unloaded without a load"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set failed 0
foreach corner [list $corner] {
    foreach {check kind} {max setup min hold} {
        set slack [worst_slack -corner $corner -$check]
        if {![string is double -strict $slack] || $slack > 1e29} {
            stop "no $kind paths in $mode at the $corner corner"
        }
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        if {$slack < 0} { set failed 1 }
        puts [format "%s %-5s %-5s %-4s WNS %8.1f ps  TNS %10.1f ps" $verdict $mode $kind $corner \
            $slack [total_negative_slack -corner $corner -$check]]
        if {$slack < 0} {
            report_checks -corner $corner -path_delay $check -group_path_count 3 -format full_clock_expanded -digits 1
        }
    }
}
if {$unannotated > 0} {
    puts "FAIL flat timing: $unannotated drivers without parasitics"
    set failed 1
}

# Every register must be clocked, or its paths go untimed
set clocked 0
set registers [all_registers -clock_pins]
foreach pin $registers {
    if {[get_property $pin arrival_max_rise] ne "-INF"} {
        incr clocked
    }
}
if {[llength $registers] == 0 || $clocked < [llength $registers]} {
    puts "FAIL $mode clock reaches $clocked of [llength $registers] register clock pins"
    set failed 1
} else {
    puts "PASS $mode clock reaches all $clocked register clock pins"
}
puts "flat timing $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"

# -----------------------------------------------------------------------------
# Paths across the lane boundary
# -----------------------------------------------------------------------------
# The BOUNDARY lines feed the sign-off excerpts and leave the verdict above
# as it is. A lane pin joins the first group that matches its name and
# direction, and a pin of no group joins "other", so that new ports are
# always timed.
set boundary_groups {
    link              input  {lnk_*}
    credit_ready      output {lnk_*}
    result            output {res_*}
    result_ready      input  {res_*}
    status            output {sts_*}
    scan              input  {scan_in*}
    scan              output {scan_out*}
    reset_scan_enable input  {rst_n scan_en}
}

if {[catch {
    puts "BOUNDARY $mode clocked $clocked of [llength $registers] register clock pins"

    # Lane pins by group
    set members {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects $lane] {
            set full [get_full_name $pin]
            set port [string range $full [string last / $full]+1 end]
            set direction [get_property $pin direction]
            if {$port eq "clk"} continue
            set key [list other $direction]
            foreach {group side patterns} $boundary_groups {
                set matched [lmap pattern $patterns { string match $pattern $port }]
                if {$side eq $direction && 1 in $matched} {
                    set key [list $group $direction]
                    break
                }
            }
            dict lappend members $key $pin
        }
    }
    # Worst paths through each group
    dict for {key pins} $members {
        lassign $key group direction
        set side [expr {$direction eq "input" ? "in" : "out"}]
        foreach {check kind path_corner} {max setup slow min hold fast} {
            if {$path_corner ne $corner} continue
            set ends [find_timing_paths -through $pins -path_delay $check -corner $corner \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            set prefix "BOUNDARY $mode $group $side $kind $corner [llength $pins] pins"
            if {[llength $ends] == 0} {
                puts "$prefix none"
                continue
            }
            set end [lindex $ends 0]
            puts [format "%s %.1f ps %s %s" $prefix [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
} message]} {
    puts "BOUNDARY report failed: $message"
}
exit $failed
