# =============================================================================
# scan_length.tcl
# Length and hop buffers of every scan chain
# =============================================================================
# Run by the place-and-route tool on a level's database (FLOW_IN). Each
# chain is followed from scan_in through buffers, delay cells and flops to
# scan_out. A hop is counted from one flop to the next as the Manhattan
# distance of their origins, and its buffers are counted apart. Buffers and
# inverters are known by their function in the kit's views at SS. Exits 1 on
# a chain that can't be followed and on a view that can't be read.

proc stop {text} {
    puts "FAIL scan length: $text"
    exit 1
}

source [file join [file dirname [info script]] .. flow cell_kinds.tcl]

if {[catch {read_db $::env(FLOW_IN)} message]} {
    stop "$::env(FLOW_IN) can't be read: $message"
}
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Kit views of every threshold that the database uses
set thresholds {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> tag]} {
        dict set thresholds [string map {SL SLVT L LVT R RVT} $tag] 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [dict keys $thresholds] {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        set lib $platform/asap7sc7p5t_$group
        if {![file readable $lib] || [catch {read_liberty $lib} message]} {
            stop "$lib can't be read"
        }
    }
}
if {[catch {liberty_clock_gates} message]} {
    stop $message
}

# The next flop's SI pin or the scan_out port behind a net, and the buffers
# passed on the way
proc follow {net} {
    set waiting [list [list $net 0]]
    set seen {}
    while {[llength $waiting]} {
        lassign [lindex $waiting 0] net buffers
        set waiting [lrange $waiting 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list port $port $buffers]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst $buffers]
            }
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list block $inst $buffers]
            }
            # Inverters of the data path pass the chain too, and are not counted
            set master [$inst getMaster]
            if {![cell_is_repeater [$master getName]]} continue
            lassign [repeater_pins $master] input output
            if {$pin eq $input} {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend waiting [list $next [expr {$buffers + ([cell_kind [$master getName]] eq "buffer")}]]
                }
            }
        }
    }
    return ""
}

set chains 0
set total_length 0.0
set total_hops 0
set total_buffers 0
set total_buffered 0
foreach port [lsort -dictionary [lmap p [$block getBTerms] {$p getName}]] {
    if {![string match scan_in* $port]} continue
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} {
        stop "$port is not connected"
    }
    set step [follow $net]
    if {$step eq ""} {
        stop "$port reaches neither a flop nor a port"
    }
    if {[lindex $step 0] eq "block"} continue
    set flops 0
    set length 0.0
    set hop_buffers 0
    set buffered 0
    set previous ""
    while {[lindex $step 0] eq "flop"} {
        lassign $step kind inst buffers
        incr flops
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set length [expr {$length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $unit}]
            incr hop_buffers $buffers
            if {$buffers} {
                incr buffered
            }
        }
        if {$flops > 100000} {
            stop "$port loops"
        }
        set previous $inst
        set step [follow [[$inst findITerm QN] getNet]]
        if {$step eq ""} {
            stop "$port breaks after [$inst getName]"
        }
    }
    puts [format "chain %-14s %5d flops %9.1f um %5d hop buffers on %5d hops" $port $flops $length $hop_buffers $buffered]
    incr chains
    set total_length [expr {$total_length + $length}]
    incr total_hops [expr {$flops - 1}]
    incr total_buffers $hop_buffers
    incr total_buffered $buffered
}
if {!$chains} {
    stop "no chain of this level's own flops"
}
puts [format "total %d chains, %d hops, %.1f um, %d hop buffers on %d hops" $chains $total_hops $total_length $total_buffers $total_buffered]
