# =============================================================================
# reset_flat.tcl
# Reset paths of the flat engine under a chip wrapper
# =============================================================================
# Run by sta, once for each mode (RESET_MODE func or shift) and corner
# (RESET_CORNER SS, TT or FF), by make check-reset-flat. RESET_TOP_NETLIST
# and RESET_LANE_NETLIST are the final netlists, RESET_TOP_SPEF and
# RESET_LANE_SPEF their parasitics, RESET_TIMING_LIBS the folder of the
# run-time copies of the kit's views, FLOW_MEMORIES the memory list and
# RESET_WORK a folder for the wrapper. RESET_BOUND, when set, replaces the
# engine's bound on the reset wires, and RESET_OPEN_OUTPUT names engine
# outputs left without their output check. Exits 1 on negative slack, on a
# reset pin that reaches no first stage, on an engine output or a reset
# endpoint without a check and on anything that can't be read.

proc stop {text} {
    puts "FAIL reset flat: $text"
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

set mode [input RESET_MODE]
if {$mode ni {func shift}} {
    stop "unknown mode $mode"
}
set corner [input RESET_CORNER]
if {$corner ni {SS TT FF}} {
    stop "unknown corner $corner"
}
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
# One corner a session: with two corners loaded, the delays of one leak into
# the other's paths. The sequential views come from the run-time copies where
# there is one, as in the flat timing check.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set timing_libs [input RESET_TIMING_LIBS]
set libs {}
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                       AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
        set lib $platform/asap7sc7p5t_$group
        set copy [file join $timing_libs asap7sc7p5t_$group]
        if {[file exists $copy]} {
            set lib $copy
        }
        lappend libs $lib
    }
}
set handle [open [readable FLOW_MEMORIES]]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend libs [lindex $line 2]
}
close $handle
foreach lib $libs {
    if {![file readable $lib]} {
        stop "$lib can't be read"
    }
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Chip wrapper
# -----------------------------------------------------------------------------
# The chip drives each reset pin from the last stage of its own reset
# synchronizer on the pin's clock (rst_n on clk, reg_rst_n on reg_clk), the
# usual chip reset controller. The wire between them and the engine is left
# at zero, so each slack below is what the chip's wire may take. Every
# engine output becomes a wrapper output, which takes the engine's load and
# output budget below, so that a reset path into an output port is timed.
proc engine_outputs {netlist} {
    set handle [open $netlist]
    set outputs {}
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*module\s+iqe_top\M} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(wire|assign|endmodule)\M|^\s*\S+\s+\S+\s*\(} $line]} {
            break
        } elseif {$inside && [regexp {^\s*output\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> range name]} {
            lappend outputs [list $name [string trim $range]]
        }
    }
    close $handle
    if {![llength $outputs]} {
        stop "no output port of iqe_top in $netlist"
    }
    return $outputs
}

set outputs [engine_outputs [readable RESET_TOP_NETLIST]]
set output_names [lmap output $outputs { lindex $output 0 }]
set work [input RESET_WORK]
file mkdir $work
set wrapper [file join $work iqe_reset_chip.v]
set lines [list "// Written by scripts/reset_flat.tcl" \
    "module iqe_reset_chip (clk, reg_clk, scan_en, chip_rst_n, chip_reg_rst_n, [join $output_names {, }]);"]
foreach port {clk reg_clk scan_en chip_rst_n chip_reg_rst_n} {
    lappend lines "  input $port;"
}
foreach output $outputs {
    lassign $output name range
    lappend lines "  output [string trim "$range $name"];"
}
lappend lines "  wire rst_n;" "  wire reg_rst_n;" \
    "  DFFHQNx1_ASAP7_75t_L u_reset_core (.CLK(clk), .D(chip_rst_n), .QN(rst_n));" \
    "  DFFHQNx1_ASAP7_75t_L u_reset_reg (.CLK(reg_clk), .D(chip_reg_rst_n), .QN(reg_rst_n));"
set connections [list .clk(clk) .reg_clk(reg_clk) .scan_en(scan_en) .rst_n(rst_n) .reg_rst_n(reg_rst_n)]
foreach name $output_names {
    lappend connections ".${name}(${name})"
}
lappend lines "  iqe_top u_iqe ([join $connections {, }]);" "endmodule"
set handle [open $wrapper w]
puts $handle [join $lines \n]
close $handle

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
read_verilog [readable RESET_LANE_NETLIST]
read_verilog [readable RESET_TOP_NETLIST]
read_verilog $wrapper
if {[catch {link_design iqe_reset_chip} message]} {
    stop "the wrapper does not link: $message"
}

set lanes {}
foreach cell [get_cells u_iqe/*] {
    if {[get_property $cell is_hierarchical] && [string match iqe_lane* [get_property $cell ref_name]]} {
        lappend lanes $cell
    }
}
if {[llength $lanes] != 8} {
    stop "[llength $lanes] lane copies in the top, 8 planned"
}

if {[catch {read_spef -path u_iqe [readable RESET_TOP_SPEF]} message]} {
    stop "top parasitics: $message"
}
foreach lane $lanes {
    set path [get_full_name $lane]
    if {[catch {read_spef -path $path [readable RESET_LANE_SPEF]} message]} {
        stop "lane parasitics on $path: $message"
    }
}

# The timer takes a net's parasitics from its highest level, which is now the
# wrapper, so the wires from the engine's clock and reset pins to their first
# cells, and from its output buffers to its output pins, would go bare. They
# are copied up into a wrapper SPEF, with the coupling to other nets grounded
# as the timer does on reading.
proc wrapper_node {word port node id body names} {
    if {$word eq $port} {
        return $node
    }
    if {![regexp {^(\*\d+):(.*)$} $word -> owner suffix]} {
        return ""
    }
    if {$owner eq $id} {
        return $port:$suffix
    }
    if {[string first "*I $owner:" $body] >= 0} {
        return u_iqe/[dict get $names $owner]:$suffix
    }
    return ""
}

set handle [open [readable RESET_TOP_SPEF]]
set spef [read $handle]
close $handle
set names {}
foreach {line id name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $spef 0 [string first *D_NET $spef]]] {
    dict set names *$id $name
}

# The net of each engine pin, by its port connection
set pin_nets {}
foreach {match port} [regexp -all -inline -indices -line {^\*P (\S+) [IOB]} $spef] {
    set start [string last "\n*D_NET " $spef [lindex $match 0]]
    if {$start >= 0} {
        dict set pin_nets [string range $spef {*}$port] [lindex [split [string range $spef $start+1 $start+100] " "] 1]
    }
}

set drivers {
    clk       {*P clk I}
    reg_clk   {*P reg_clk I}
    scan_en   {*P scan_en I}
    rst_n     {*I u_reset_core:QN O *D DFFHQNx1_ASAP7_75t_L}
    reg_rst_n {*I u_reset_reg:QN O *D DFFHQNx1_ASAP7_75t_L}
}
set output_bits {}
foreach output $outputs {
    lassign $output name range
    if {[regexp {^\[(\d+):(\d+)\]$} $range -> high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
            lappend output_bits "$name\[$bit\]"
        }
    } else {
        lappend output_bits $name
    }
}
foreach bit $output_bits {
    dict set drivers $bit "*P $bit O"
}
# The chip's reset registers take their clock at the engine's clock pins,
# joined to the pin node by 1 mohm
set chip_loads {clk u_reset_core:CLK reg_clk u_reset_reg:CLK}
set copied {}
set output_drivers {}
dict for {port driver} $drivers {
    set id [expr {[dict exists $pin_nets $port] ? [dict get $pin_nets $port] : ""}]
    set start [string first "\n*D_NET $id " $spef]
    set finish [string first "\n*END" $spef $start]
    if {$id eq "" || $start < 0 || $finish < 0} {
        stop "no net of the pin $port in the top parasitics"
    }
    set lines [split [string range $spef $start+1 $finish-1] \n]
    set total [lindex [lindex $lines 0] 2]
    set body [join [lrange $lines 1 end] \n]
    set node [expr {[string match *:* [lindex $driver 1]] ? [lindex $driver 1] : $port}]
    set section ""
    set lines [list "*D_NET $port $total"]
    foreach line [split $body \n] {
        if {[string index $line 0] eq "*"} {
            set section $line
            if {[string match "*P *" $line] && [dict exists $chip_loads $port]} {
                lappend lines $driver
                set line "*I [dict get $chip_loads $port] I *D DFFHQNx1_ASAP7_75t_L"
            } elseif {[string match "*P *" $line]} {
                set line $driver
            } elseif {[string match "*I *" $line]} {
                set line "*I [wrapper_node [lindex $line 1] $port $node $id $body $names] [lrange $line 2 end]"
                if {$port in $output_bits && [lindex $line 2] eq "O"} {
                    lappend output_drivers [string map {: /} [lindex $line 1]]
                }
            }
            lappend lines $line
            continue
        }
        set fields [lrange $line 1 end-1]
        set mapped [lmap field $fields { wrapper_node $field $port $node $id $body $names }]
        set kept [lsearch -all -inline -not -exact $mapped ""]
        if {$section eq "*CAP" && [llength $fields] == 2 && [llength $kept] == 1} {
            lappend lines "[lindex $line 0] [lindex $kept 0] [lindex $line end]"
        } elseif {[llength $kept] == [llength $fields]} {
            lappend lines "[lindex $line 0] [join $kept] [lindex $line end]"
        }
        if {$section eq "*RES"} {
            set resistors [lindex $line 0]
        }
    }
    if {[dict exists $chip_loads $port]} {
        lappend lines "[incr resistors] $port [dict get $chip_loads $port] 0.001"
    }
    lappend lines *END ""
    append copied [join $lines \n]
}
set header [string range $spef 0 [string first *NAME_MAP $spef]-1]
unset spef
set wrapper_spef [file join $work iqe_reset_chip.spef]
set handle [open $wrapper_spef w]
puts $handle [string map {{*DESIGN "iqe_top"} {*DESIGN "iqe_reset_chip"}} $header]
puts $handle $copied
close $handle
if {[catch {read_spef $wrapper_spef} message]} {
    stop "wrapper parasitics: $message"
}

# Only the wrapper's own nets may go without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no parasitic annotation report"
}
set wrapper_drivers {clk reg_clk scan_en chip_rst_n chip_reg_rst_n u_reset_core/QN u_reset_reg/QN}
set counted 0
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *:* $name]} continue
    incr counted
    if {$name in $wrapper_drivers} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        stop "unparsed line of the annotation report: $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$name in $output_drivers}]
    if {$net ne ""} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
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
if {$counted != $listed} {
    stop "$listed unannotated drivers reported, $counted read"
}
if {$unannotated > 0} {
    stop "$unannotated loaded drivers of the engine without parasitics"
}
puts "drivers without parasitics: [expr {$counted - $unloaded}] of the wrapper, $unloaded without a load"

# -----------------------------------------------------------------------------
# Engine constraints
# -----------------------------------------------------------------------------
# The top's constraints of the mode run in a separate interpreter whose
# object queries return their patterns, and the clocks, mode, derates,
# timing exceptions and output budgets that they set are then placed on the
# wrapper. Input budgets and drivers are left out, because the chip now
# drives those pins.
set reader [interp create]
$reader eval {
    set calls {}
    rename source tcl_source
    proc source {path} {
        if {[file tail $path] eq "sdc.tcl"} {
            proc ::at_mean_arrival {clock} { return [list -clock [list get_clocks $clock]] }
            return
        }
        uplevel #0 [list tcl_source $path]
    }
    foreach query {get_ports get_cells get_pins get_clocks get_lib_cells all_inputs all_outputs} {
        proc $query {args} "return \[list $query \[lindex \$args end\]\]"
    }
    proc unknown {args} {
        lappend ::calls $args
        return
    }
}
set engine_sdc [file join $constraints iqe_top.$mode.sdc]
if {![file readable $engine_sdc]} {
    stop "$engine_sdc can't be read"
}
if {[catch {$reader eval [list source $engine_sdc]} message]} {
    stop "the engine's constraints don't read: $message"
}
set calls [$reader eval {set calls}]
interp delete $reader

# A pin of the engine is a hierarchical pin here, and sta drops it as a
# startpoint or endpoint (warnings 1551 and 1554), so it goes in as -through.
# The SDC commands are built as lists and run by eval, because sta parses
# the text of each calling line as a list, which fails on {*}.
proc chip_objects {option object} {
    lassign $object query pattern
    switch -- $query {
        get_ports {
            return [list -through [get_pins [lmap name $pattern { string cat u_iqe/ $name }]]]
        }
        get_cells {
            return [list $option [get_cells [lmap name $pattern { string cat u_iqe/ $name }]]]
        }
        get_clocks {
            return [list $option [get_clocks $pattern]]
        }
    }
    stop "no translation of $query in an exception"
}

proc exception {call bound} {
    set command [lindex $call 0]
    set options {}
    set value ""
    set reset 0
    set words [lrange $call 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-from -to -through}} {
            incr index
            set object [lindex $words $index]
            if {[lindex $object 0] eq "get_ports"} {
                set reset 1
            }
            lappend options {*}[chip_objects $word $object]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set value $word
        }
    }
    if {$command eq "set_max_delay" && $reset && $bound ne ""} {
        set value $bound
    }
    if {$command eq "set_max_delay"} {
        set line [list set_max_delay {*}$options $value]
        eval $line
        return [list $command $value $reset]
    }
    set line [list set_false_path {*}$options]
    eval $line
    return [list $command "" $reset]
}

set bound ""
if {[info exists ::env(RESET_BOUND)] && $::env(RESET_BOUND) ne ""} {
    set bound $::env(RESET_BOUND)
    puts "engine bound on the reset wires replaced by $bound ps"
}

# Clocks at the chip's pins
foreach call $calls {
    if {[lindex $call 0] eq "create_clock"} {
        set name [lindex $call [lsearch $call -name]+1]
        set period [lindex $call [lsearch $call -period]+1]
        set port [lindex $call end 1]
        create_clock -name $name -period $period [get_ports $port]
    }
}
if {[llength [all_clocks]] != 2} {
    stop "[llength [all_clocks]] clocks in the engine's constraints, 2 expected"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Engine outputs
# -----------------------------------------------------------------------------
# The output budgets count from the engine's mean clock arrival at its
# registers (integration notes, section 2.1). As in sign-off, each clock's
# budgets refer to the register clock pin nearest that mean, timed before the
# derates are set. The lanes' registers are left out, because the top's
# sign-off sees each lane as one block.
proc reference_pin {clock} {
    set times {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set name [get_full_name $pin]
        if {[llength [split $name /]] != 3} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e29} {
            lappend times [list $time $name $pin]
        }
    }
    if {![llength $times]} {
        stop "no register of the top on [get_name $clock]"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 0 }]] / [llength $times]}]
    set ranked [lsort -real -index 0 [lmap entry [lsort -index 1 $times] {
        list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
    }]]
    lassign [lindex $ranked 0] distance time name pin
    puts [format "reference %s: %s at %.1f ps, mean %.1f ps over %d registers" \
        [get_name $clock] $name $time $mean [llength $times]]
    return $pin
}

set references {}
foreach clock [all_clocks] {
    dict set references [get_name $clock] [reference_pin $clock]
}

# check-scripts-fail leaves the outputs named by RESET_OPEN_OUTPUT without
# their check, which must fail the script
set open_outputs {}
if {[info exists ::env(RESET_OPEN_OUTPUT)]} {
    set open_outputs $::env(RESET_OPEN_OUTPUT)
}
set output_checks {}
set loaded {}
foreach call $calls {
    set command [lindex $call 0]
    if {$command eq "set_load"} {
        lassign $call command value object
        if {![string is double -strict $value] || [lindex $object 0] ni {all_outputs get_ports}} {
            stop "unparsed load: $call"
        }
        set ports [expr {[lindex $object 0] eq "all_outputs" ? [all_outputs] : [get_ports [lindex $object 1]]}]
        set_load $value $ports
        foreach port $ports {
            dict set loaded [get_full_name $port] $value
        }
        continue
    }
    if {$command ne "set_output_delay"} continue
    set clock ""
    set value ""
    set limits {}
    set words [lrange $call 1 end-1]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word eq "-clock"} {
            set clock [lindex $words [incr index] 1]
        } elseif {$word in {-max -min}} {
            lappend limits $word
        } elseif {[string is double -strict $word]} {
            set value $word
        } else {
            stop "unparsed output delay: $call"
        }
    }
    if {$clock eq "" || $value eq "" || [lindex $call end 0] ne "get_ports"} {
        stop "unparsed output delay: $call"
    }
    set ports {}
    foreach port [get_ports [lindex $call end 1]] {
        if {[get_full_name $port] ni $open_outputs} {
            lappend ports $port
        }
    }
    if {![llength $ports]} continue
    set line [list set_output_delay $value -clock [get_clocks $clock] {*}$limits \
                  -reference_pin [dict get $references $clock] $ports]
    eval $line
    foreach port $ports {
        dict lappend output_checks [get_full_name $port] {*}[expr {[llength $limits] ? $limits : {-max -min}}]
    }
}
set unchecked {}
foreach bit $output_bits {
    if {![dict exists $loaded $bit] || ![dict exists $output_checks $bit]
        || [llength [lsort -unique [dict get $output_checks $bit]]] != 2} {
        lappend unchecked $bit
    }
}
puts "engine outputs: [llength $output_bits], [expr {[llength $output_bits] - [llength $unchecked]}] with a load\
      and a setup and hold output check"
set failed 0
if {[llength $unchecked]} {
    puts "FAIL reset flat: engine outputs without a load or an output check: [lrange $unchecked 0 9]"
    set failed 1
}

foreach call $calls {
    switch -- [lindex $call 0] {
        set_clock_uncertainty {
            set line [list set_clock_uncertainty {*}[lrange $call 1 end-1] [get_clocks [lindex $call end 1]]]
            eval $line
        }
        set_case_analysis {
            set_case_analysis [lindex $call 1] [get_ports [lindex $call end 1]]
        }
        set_timing_derate {
            if {[lindex $call end 0] eq "get_lib_cells"} {
                stop "a derate on library cells is not translated"
            }
            set line [list set_timing_derate {*}[lrange $call 1 end]]
            eval $line
        }
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

set chip_pins [get_pins {u_iqe/rst_n u_iqe/reg_rst_n}]

# -----------------------------------------------------------------------------
# Reset objects
# -----------------------------------------------------------------------------
proc escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

set first_pattern ""
foreach call $calls {
    if {[lindex $call 0] ne "set_max_delay" || ![string match *get_ports* $call]} continue
    foreach word $call {
        if {[lindex $word 0] eq "get_cells"} {
            set first_pattern [lindex $word 1]
        }
    }
}
if {$first_pattern eq ""} {
    stop "no reset bound in the engine's constraints"
}
set firsts [get_cells -quiet [lmap name $first_pattern { string cat u_iqe/ $name }]]
if {[llength $firsts] != 4} {
    stop "[llength $firsts] first synchronizer stages, 4 expected"
}
set seconds {}
foreach cell $firsts {
    set name [get_full_name $cell]
    set second [get_cells -quiet [string map {.first_stage .q} $name]]
    if {$second eq ""} {
        stop "no second stage beside $name"
    }
    lappend seconds $second
}

# The bridge's reset sequencers with the second stages of their handshake,
# the units' reset registers, the lane reset of each adapter and the reset
# register inside each lane
set sequencers [get_cells -quiet {u_iqe/u_bridge.core_reset* u_iqe/u_bridge.hold_count* u_iqe/u_bridge.core_saw_reg_reset*
                                  u_iqe/u_bridge.reg_reset_* u_iqe/u_bridge.u_sync_*_reset.q* u_iqe/u_bridge.u_sync_*_saw_*.q*}]
set unit_resets [get_cells -quiet u_iqe/*.reset_q*]
set adapters {}
set lane_resets {}
foreach lane $lanes {
    set path [get_full_name $lane]
    regexp {g_lane\[(\d+)\]} $path -> number
    set adapter [get_cells -quiet [escape "u_iqe/g_lane\[$number\].u_adapter.lane_rst_n"]*]
    set inside [get_cells -quiet [escape $path]/reset_n*]
    if {$adapter eq "" || $inside eq ""} {
        stop "no reset register of lane $number"
    }
    lappend adapters $adapter
    lappend lane_resets $inside
}
foreach {group cells} [list sequencers $sequencers unit_resets $unit_resets] {
    if {[llength $cells] == 0} {
        stop "no cells for $group"
    }
}

# No register of either level has an asynchronous reset, so every reset is a
# data path with setup and hold checks and no recovery or removal check
set async_pins [all_registers -async_pins]
puts "register pins with an asynchronous set or reset: [llength $async_pins]"

proc constraint {end} {
    if {[$end is_path_delay]} {
        return "max_delay"
    }
    set clock [get_property $end endpoint_clock]
    if {$clock eq ""} {
        return [$end check_role]
    }
    return "[$end check_role] [get_name $clock]"
}

# -----------------------------------------------------------------------------
# Chip's hold exception
# -----------------------------------------------------------------------------
proc chip_paths {form} {
    set timed 0
    foreach pin $::chip_pins {
        set name [get_full_name $pin]
        foreach {check kind} {max setup min hold} {
            set ends [find_timing_paths -through $pin -to $::firsts -path_delay $check -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] == 0} {
                puts "CHIP $::mode $::corner $form $kind $name: no path"
                continue
            }
            set end [lindex $ends 0]
            if {$check eq "min"} {
                incr timed
            }
            puts [format "CHIP %s %s %s %s %s: slack %.1f ps (%s) to %s" $::mode $::corner $form $kind $name \
                [get_property $end slack] [constraint $end] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $timed
}

# A -to on u_iqe/rst_n names no endpoint in a flat netlist and is dropped,
# which the hold paths left here show
set_false_path -hold -to $chip_pins
chip_paths -to

# The form of the integration notes must remove every hold path at the pins
set_false_path -hold -through $chip_pins
if {[chip_paths -through] > 0} {
    puts "FAIL reset flat: the chip's hold exception leaves hold paths at the reset pins"
    set failed 1
}

# -----------------------------------------------------------------------------
# Engine exceptions
# -----------------------------------------------------------------------------
set applied 0
foreach call $calls {
    if {[lindex $call 0] ni {set_max_delay set_false_path set_multicycle_path}} continue
    if {[lindex $call 0] eq "set_multicycle_path"} {
        stop "a multicycle exception is not translated"
    }
    lassign [exception $call $bound] command value reset
    puts "engine exception: $command $value[expr {$reset ? " (reset pins)" : ""}]"
    incr applied
}
if {$applied == 0} {
    stop "no timing exception in the engine's constraints"
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

# Worst setup and hold path of a group, both printed and both judged. Scan
# inputs are passed over, because their paths carry scan data and no reset.
proc worst {label args} {
    foreach check {max min} {
        set line [list find_timing_paths {*}$args -path_delay $check -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
        set ends {}
        foreach end [eval $line] {
            if {![string match */SI [get_full_name [get_property $end endpoint]]]} {
                lappend ends $end
            }
        }
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        if {[llength $ends] == 0} {
            puts [format "PATH %s %s %-5s %-26s none" $::mode $::corner $kind $label]
            continue
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        if {$slack < 0} {
            set ::failed 1
        }
        puts [format "PATH %s %s %-5s %-26s %8.1f ps  %-13s %s -> %s" $::mode $::corner $kind $label $slack [constraint $end] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# Pin to first stage, each pin and each domain
foreach pin $chip_pins {
    set name [file tail [get_full_name $pin]]
    set reached 0
    foreach cell $firsts {
        set ends [find_timing_paths -through $pin -to $cell -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} continue
        incr reached
        regexp {u_sync_([a-z]+_pin_[a-z]+)} [get_full_name $cell] -> sync
        worst "$name->$sync" -through $pin -to $cell
        report_checks -through $pin -to $cell -path_delay max -format full_clock -digits 1
    }
    if {$reached == 0} {
        puts "FAIL reset flat: $name reaches no first stage"
        set failed 1
    }
}

# Synchronizers and the bridge's reset sequencers
set core_reset [get_cells u_iqe/u_bridge.core_reset\$*]
worst "first->second stage" -from $firsts -to $seconds
worst "second stage->bridge" -from $seconds
worst "bridge sequencers" -from $sequencers
set handshake [get_cells -quiet {u_iqe/u_bridge.u_sync_*_reset.first_stage* u_iqe/u_bridge.u_sync_*_saw_*.first_stage*}]
if {[llength $handshake] != 4} {
    stop "[llength $handshake] first stages in the reset handshake, 4 expected"
}
worst "handshake crossings" -to $handshake

# Into the top's units and from their reset registers
worst "core_reset->units" -from $core_reset -to $unit_resets
worst "unit reset registers" -from $unit_resets

# Into each lane and through its pipeline
set index 0
foreach lane $lanes adapter $adapters inside $lane_resets {
    set path [get_full_name $lane]
    worst "lane $index reset pin" -from $adapter -through [get_pins [escape $path]/rst_n] -to $inside
    worst "lane $index pipeline" -from $inside
    incr index
}

# From any reset register to the engine's outputs
worst "reset registers->outputs" -from [concat $firsts $seconds $sequencers $unit_resets $adapters $lane_resets] \
    -to [all_outputs]

# -----------------------------------------------------------------------------
# Exceptions and checks left
# -----------------------------------------------------------------------------
# With the engine's exceptions in place no hold path may remain at the pins
foreach pin $chip_pins {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    set verdict [expr {[llength $ends] ? "timed" : "false path"}]
    puts "CHIP $mode $corner hold [get_full_name $pin]: $verdict"
}

# Every endpoint in the reset fan-out must have a setup check, and a hold
# check unless it is the first stage of a synchronizer
set sources [get_pins {u_reset_core/QN u_reset_reg/QN}]
foreach cell [concat $firsts $seconds $sequencers $unit_resets $adapters $lane_resets] {
    lappend sources {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set endpoints [get_fanout -from $sources -endpoints_only -flat]
set no_setup {}
set no_hold {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e29} {
        lappend no_setup $name
    }
    if {![string is double -strict $hold] || abs($hold) > 1e29} {
        lappend no_hold $name
    }
}
set synchronizers [lsearch -all -inline -glob $no_hold *.first_stage*]
set others [lsearch -all -inline -not -glob $no_hold *.first_stage*]
puts "reset fan-out: [llength $endpoints] endpoints, [llength $no_setup] without a setup check,\
      [llength $no_hold] without a hold check ([llength $synchronizers] at a first synchronizer stage)"
foreach name [concat $no_setup $no_hold] {
    puts "  no check: $name"
}
if {[llength $endpoints] == 0 || [llength $no_setup] > 0 || [llength $others] > 0} {
    puts "FAIL reset flat: reset endpoints without a check"
    set failed 1
}

# Clock arrival at each lane's reset register, for the skew across lanes
set index 0
set arrivals {}
foreach inside $lane_resets {
    set clock_pin [get_pins [escape [get_full_name $inside]]/CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "LANE %s %s %d reset register clock arrival %.1f ps" $mode $corner $index $arrival]
    incr index
}
puts [format "LANE %s %s reset register clock spread %.1f ps" $mode $corner \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

puts "reset flat $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
