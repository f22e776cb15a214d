# =============================================================================
# check_netlist.tcl
# Fails on any netlist that instantiates a withdrawn memory
# =============================================================================
# Usage: tclsh mem/check_netlist.tcl NETLIST...

if {[llength $argv] == 0} {
    puts stderr "usage: tclsh check_netlist.tcl NETLIST..."
    exit 2
}
set here [file dirname [file normalize [info script]]]

# Withdrawn shapes
set withdrawn {}
set handle [open $here/withdrawn.list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend withdrawn [lindex $line 0]
}
close $handle
if {![llength $withdrawn]} {
    puts stderr "check_netlist.tcl: no withdrawn shape is listed"
    exit 2
}

# Instances by cell name, one netlist at a time
set failed 0
foreach netlist $argv {
    if {![file readable $netlist] || [file size $netlist] == 0} {
        puts stderr "FAIL $netlist: missing or empty"
        set failed 1
        continue
    }
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp {\mmodule\M} $text]} {
        puts stderr "FAIL $netlist: no module found"
        set failed 1
        continue
    }
    set found 0
    set number 0
    foreach line [split $text \n] {
        incr number
        foreach shape $withdrawn {
            if {[regexp "^\\s*\\\\?$shape\\s+(#\\s*\\(|\\\\?\[A-Za-z_\])" $line]} {
                puts stderr "FAIL $netlist:$number: withdrawn macro $shape"
                set found 1
            }
        }
    }
    if {$found} {
        set failed 1
    } else {
        puts "PASS $netlist: no withdrawn macro"
    }
}
exit $failed
