# =============================================================================
# scan_swap.tcl
# Plain flops become their scan twins
# =============================================================================
# The placement tool has no scan commands, so the swap is made on the
# database: each flop is rebuilt from its twin under the same name and nets,
# with SE on scan_en. SI stays open until the chains are stitched.
source [file join [file dirname [info script]] common.tcl]

load_stage

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_net
    incr swapped
}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Gates that synthesis inferred have their test enable tied low; in shift
# every gate must pass the clock, so their test enable goes to scan_en too.
set opened 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[cell_kind $master] ne "clock_gate"} continue
    set se [$inst findITerm [clock_gate_pin $master test]]
    set net [$se getNet]
    if {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        $se disconnect
    }
    $se connect $scan_net
    incr opened
}

remove_unloaded_cells

global_connect
puts "scan_swap: $swapped flops swapped, $opened clock gates opened by scan_en"

save_stage
