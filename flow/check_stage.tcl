# =============================================================================
# check_stage.tcl
# Constraint, macro and supply integrity of a stage database
# =============================================================================
source [file join [file dirname [info script]] common.tcl]

read_timing
read_db [flow_setting FLOW_IN]
set failures {}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------
# The SDC is read under capture, so that every warning of an empty match is
# seen here rather than only in the log. The capture takes a command as a
# list, without substitution, so the file name is put in beforehand.
tee -variable sdc_messages -quiet [list read_sdc [flow_setting FLOW_SDC]]
source $platform/setRC.tcl
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

# -----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# -----------------------------------------------------------------------------
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $setup_messages \n] {
    if {[regexp {^Warning} $line]} {
        lappend failures "timing setup: [string trim $line]"
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach mterm [[$inst getMaster] getMTerms] {
        set type [$mterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set iterm [$inst getITerm $mterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply: [$inst getName]/[$mterm getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "supply: [expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set type [$net getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "supply: grid of [$net getName]: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
file mkdir [flow_setting FLOW_REPORTS]
set report [flow_setting FLOW_REPORTS]/check_stage.txt
set handle [open $report w]
foreach failure $failures {
    puts $handle $failure
}
puts $handle "macros [llength $macros], failures [llength $failures]"
close $handle
if {[llength $failures]} {
    foreach failure $failures {
        puts "check_stage: $failure"
    }
    error "check_stage: [llength $failures] failures, see $report"
}
puts "check_stage: constraints, macros and supplies clean"
