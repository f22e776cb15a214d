# =============================================================================
# net_classes.tcl
# Net classes of the top, by the units they join
# =============================================================================
# Sourced by the scripts that class the top's nets, which read the layout
# and define stop to report a fault and exit.

# Every buffer that layout adds, walked through to find the logical net
set layout_buffer {^((load_slew|max_cap|max_length|fanout|split|wire|rebuffer|hold|input|output)\d+|scan_out_\d+_buffer|clkbuf_.*|rootbuf_\d+|clkload\d.*)$}

set fanout_limit 32
set broadcast_kinds 4

proc plain {name} {
    string map {\\ ""} $name
}

# -----------------------------------------------------------------------------
# Kind of each end of a net
# -----------------------------------------------------------------------------
# Registers keep their unit in their name; the station's registers are told
# apart by the part of the station that they belong to.
set unit_rules {
    {\.(reset_q|lane_rst_n)\$}                         reset
    {^u_ingress\.}                                     ingress
    {^g_column\[\d+\]\.u_station\.u_stage\.}           "station bus"
    {^g_column\[\d+\]\.u_station\.(lnk|lane)_}         "station link"
    {^g_column\[\d+\]\.u_station\.(result|res)_}       "station result"
    {^g_column\[\d+\]\.u_station\.}                    station
    {^g_lane\[\d+\]\.u_adapter\.}                      adapter
    {^g_lane\[\d+\]\.u_gate\.}                         "lane gate"
    {^g_column\[\d+\]\.u_merge\.}                      "column merge"
    {^g_pair\[\d+\]\.u_merge\.}                        "pair merge"
    {^u_merge_root\.}                                  "root merge"
    {^u_egress\.}                                      egress
    {^u_bridge\.}                                      bridge
    {^u_regs\.}                                        registers
}
set lane_pin_rules {
    {^(lnk|sts)_}        "lane link"
    {^res_}              "lane result"
    {^scan_(in|out)}     scan
    {.}                  "lane control"
}
set port_rules {
    {^s_axis_}                                  "ingress port"
    {^m_axis_}                                  "egress port"
    {^scan_(in|out)}                            scan
    {^(clk|reg_clk|rst_n|reg_rst_n|scan_en)$}   "control port"
    {^reg_}                                     "register port"
}

proc first_match {rules text} {
    foreach {pattern kind} $rules {
        if {[regexp $pattern $text]} {
            return $kind
        }
    }
    return ""
}

proc port_kind {port} {
    first_match $::port_rules [regsub {\[\d+\]$} [$port getName] ""]
}

proc is_layout_buffer {inst} {
    regexp $::layout_buffer [$inst getName]
}

proc only_pin {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        stop "[$inst getName] ([[$inst getMaster] getName]) is no buffer"
    }
    return $found
}

# The pin or port that drives a net, as {iterm ITERM}, {port BTERM} or {none}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return [list port $port]
        }
    }
    return none
}

# The original driver above a net, past the buffers that layout added
proc original_driver {net} {
    while 1 {
        set driver [net_driver $net]
        lassign $driver type object
        if {$type ne "iterm" || ![is_layout_buffer [$object getInst]]} {
            return [concat $driver [list $net]]
        }
        set net [[only_pin [$object getInst] Input] getNet]
    }
}

# The original loads below a net, and the buffers that layout added on the way
proc original_loads {net} {
    set loads {}
    set buffers {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_layout_buffer $inst]} {
                lappend buffers $inst
                set next [[only_pin $inst Output] getNet]
                if {$next ne "NULL"} {
                    lappend waiting $next
                }
                continue
            }
            lappend loads [list iterm $iterm]
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend loads [list port $port]
            }
        }
    }
    list $loads $buffers
}

proc majority {counts} {
    set best ""
    set best_count 0
    foreach kind [lsort [dict keys $counts]] {
        if {[dict get $counts $kind] > $best_count} {
            set best $kind
            set best_count [dict get $counts $kind]
        }
    }
    return $best
}

# Flat synthesis leaves logic cells and clock gates nameless. Such a cell
# takes the kind that most of the registers behind it carry when it drives
# the net, and most of those ahead of it when it loads the net, so that the
# net is classed by the registers between which it carries data.
array set kind_behind {}
array set kind_ahead {}

proc named_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "iqe_lane"} {
        return [first_match $::lane_pin_rules [[$iterm getMTerm] getName]]
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return scan
    }
    first_match $::unit_rules [plain [$inst getName]]
}

proc end_kind {end direction} {
    lassign $end type object
    switch $type {
        port    { return [port_kind $object] }
        none    { return undriven }
    }
    set kind [named_kind $object]
    if {$kind eq ""} {
        set kind [nameless_kind [$object getInst] $direction]
    }
    return $kind
}

proc nameless_kind {inst direction} {
    upvar #0 kind_$direction known
    set name [$inst getName]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set known($name) ""
    set counts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$direction eq "behind" && [$iterm isInputSignal]} {
            set ends [list [lrange [original_driver $net] 0 1]]
        } elseif {$direction eq "ahead" && [$iterm isOutputSignal]} {
            set ends [lindex [original_loads $net] 0]
        } else {
            continue
        }
        foreach end $ends {
            set kind [end_kind $end $direction]
            if {$kind ne ""} {
                dict incr counts $kind
            }
        }
    }
    set known($name) [majority $counts]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# A net takes the first class in classify whose rule holds; the list below
# is the order of the table. Scan loads (flop SI pins, lane scan inputs) are
# set aside when a net also has functional loads.
set classes {
    "ingress bus"
    "lane links"
    "result lists"
    "merge tree to egress"
    "register bus"
    "high fan-out control"
    "scan chains"
    "other"
}

proc all_in {kinds allowed} {
    foreach kind $kinds {
        if {$kind ni $allowed} {
            return 0
        }
    }
    return 1
}

proc any_in {kinds wanted} {
    foreach kind $kinds {
        if {$kind in $wanted} {
            return 1
        }
    }
    return 0
}

proc classify {driver loads fanout} {
    set functional [lsearch -all -inline -not -exact $loads scan]
    if {$driver eq "scan" || ![llength $functional]} {
        return "scan chains"
    }
    set loads [lsort -unique $functional]
    set ends [lsort -unique [concat [list $driver] $loads]]

    # Resets and enables from the ports, resets of the units
    if {$driver in {"control port" reset} || [any_in $loads {"lane control" "lane gate"}]} {
        return "high fan-out control"
    }

    # Query registers and the register port, unless the net reaches most units
    if {[any_in $ends {bridge registers "register port"}] && [llength $loads] < $::broadcast_kinds} {
        return "register bus"
    }

    if {$fanout > $::fanout_limit || [llength $loads] >= $::broadcast_kinds} {
        return "high fan-out control"
    }

    # Lane pins and the station's link registers, both directions
    if {[any_in $ends {"lane link" "station link"}]} {
        return "lane links"
    }

    # Lane results into the column merge nodes
    if {[any_in $ends {"lane result" "station result"}] \
            || ([all_in [list $driver] {adapter station}] && [any_in $loads {"column merge"}])} {
        return "result lists"
    }

    # Merge nodes among themselves and into the egress
    if {[all_in $ends {"column merge" "pair merge" "root merge" egress "egress port"}]} {
        return "merge tree to egress"
    }

    # West edge to the stations' bus stages and on to the adapters
    if {[all_in $ends {"ingress port" ingress "station bus" station adapter}] \
            && [any_in $ends {"ingress port" ingress "station bus"}]} {
        return "ingress bus"
    }
    return "other"
}

# Class of the logical net whose original driver original_driver returned
proc logical_class {root} {
    set loads [lindex [original_loads [lindex $root end]] 0]
    set load_kinds [lmap load $loads {end_kind $load ahead}]
    classify [end_kind [lrange $root 0 1] behind] $load_kinds [llength $loads]
}
