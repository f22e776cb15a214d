# =============================================================================
# abstract_top.tcl
# Top abstract and one timing view of the routed top
# =============================================================================
# One corner a session, with the lane's view of the same corner, since a
# second corner in the session gives the fast view the slow clock-to-output.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

dict set corner_pvt typical TT
set corner [flow_setting FLOW_CORNER]
set ::clock_tree_built 1
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db [flow_setting FLOW_IN]
read_spef [file rootname [flow_setting FLOW_IN]].spef

# The top's constraints put a driving cell on every input, which would count
# into every arc of the view, so set_driving_cell does nothing while they
# are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
load_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

set out [flow_setting FLOW_OUT]
file mkdir [file dirname $out]
report_checks -path_delay min_max -digits 1 > [file dirname $out]/timing_$corner.txt
write_timing_model -library_name iqe_top_$corner ${out}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
if {$corner eq "slow"} {
    # The grid has no supply pins of its own. The M8 and M9 straps become the
    # pins of VDD and VSS, where the chip's grid lands on the engine.
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        set pin [odb::dbBPin_create $bterm]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        $pin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $out.lef.full

    # Signal routing stops at M7, so the blockages end there and M8 and M9 stay
    # open to the chip's grid between the straps.
    set source [open $out.lef.full]
    set target [open $out.lef w]
    set section ""
    set skip 0
    while {[gets $source line] >= 0} {
        if {[regexp {^  OBS} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^  END} $line]} {
            set section ""
            set skip 0
        } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
        }
        if {!$skip} {
            puts $target $line
        }
    }
    close $source
    close $target
    file delete $out.lef.full
}
