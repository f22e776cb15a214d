# =============================================================================
# unit_places.tcl
# Where the top's units stand against their lane columns
# =============================================================================
# Run by openroad with FLOW_DEF, FLOW_MEMORIES and ADDITIONAL_LEFS
# as for picture.tcl. Cells are counted by the unit prefix of their names, so
# the nameless gates of flat synthesis are left out. Each unit is given the
# span of x where it should stand: the lane pins of its column, the space
# between two columns for a pair node (and the registers, with the first),
# and the west end of the spine for the root, ingress, egress and bridge.

if {[catch {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    set handle [open $::env(FLOW_MEMORIES)]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        read_lef [lindex $line 1]
    }
    close $handle
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(FLOW_DEF)

    set block [ord::get_db_block]
    proc um {dbu} {
        return [ord::dbu_to_microns $dbu]
    }
    proc plain {name} {
        return [string map {\\ ""} $name]
    }

    # Lane pins of each column
    set pin_low  1e9
    set pin_high -1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "iqe_lane"} continue
        if {![regexp {g_lane\[(\d+)\]} [plain [$inst getName]] -> lane]} continue
        set column [expr {$lane % 4}]
        set low 1e9
        set high -1e9
        foreach iterm [$inst getITerms] {
            if {![string match lnk_* [[$iterm getMTerm] getName]] && ![string match res_* [[$iterm getMTerm] getName]]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set low  [expr {min($low, [um $x])}]
            set high [expr {max($high, [um $x])}]
        }
        if {![info exists span($column)]} {
            set span($column) [list $low $high]
        }
    }
    set core [$block getCoreArea]
    set west [um [$core xMin]]

    # Units and their spans
    set units {}
    for {set c 0} {$c < 4} {incr c} {
        lappend units "g_column\[$c\].u_station." $span($c)
        lappend units "g_column\[$c\].u_merge."   $span($c)
        lappend units "g_lane\[$c\].u_adapter."   $span($c)
        lappend units "g_lane\[[expr {$c + 4}]\].u_adapter." $span($c)
    }
    for {set p 0} {$p < 2} {incr p} {
        set left  [lindex $span([expr {2 * $p}]) 1]
        set right [lindex $span([expr {2 * $p + 1}]) 0]
        lappend units "g_pair\[$p\].u_merge." [list $left $right]
        if {$p == 0} {
            lappend units u_regs. [list $left $right]
        }
    }
    foreach prefix {u_merge_root. u_ingress. u_egress. u_bridge.} {
        lappend units $prefix [list $west [expr {$west + 60.0}]]
    }

    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        foreach {prefix target} $units {
            if {[string first $prefix $name] == 0} {
                lassign [$inst getLocation] x y
                lappend cells($prefix) [list [um $x] [um $y]]
                break
            }
        }
    }

    puts [format "%-26s %6s %8s %8s %8s %8s %8s %8s %6s" unit cells x_min x_max x_mean y_mean from to inside]
    foreach {prefix target} $units {
        if {![info exists cells($prefix)]} {
            puts [format "%-26s %6d" $prefix 0]
            continue
        }
        lassign $target from to
        set x_min 1e9
        set x_max -1e9
        set x_sum 0.0
        set y_sum 0.0
        set inside 0
        foreach point $cells($prefix) {
            lassign $point x y
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
            if {$x >= $from && $x <= $to} {
                incr inside
            }
        }
        set count [llength $cells($prefix)]
        puts [format "%-26s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %5.0f%%" [string trimright $prefix .] $count \
            $x_min $x_max [expr {$x_sum / $count}] [expr {$y_sum / $count}] $from $to [expr {100.0 * $inside / $count}]]
    }
} message]} {
    puts "unit_places: $message"
    exit 1
}
exit
