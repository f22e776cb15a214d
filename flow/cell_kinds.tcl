# =============================================================================
# cell_kinds.tcl
# Buffers, inverters and clock gates by their Liberty function
# =============================================================================
# A walk through a clock network or a scan chain knows a cell by what its
# Liberty says it does, not by its name: a buffer or an inverter has one
# input and one output that equals it or its complement, and a clock gate
# carries clock_gating_integrated_cell with its pins marked. Needs the
# Liberty of the design read first; works in the layout tool and in sta.

# Clock gates of the read libraries: cell -> {clock PIN enable PIN test PIN out PIN}
proc liberty_clock_gates {} {
    if {[info exists ::cell_kinds_gates]} {
        return $::cell_kinds_gates
    }
    set gates {}
    set files {}
    foreach lib [get_libs *] {
        set file [get_property $lib filename]
        if {$file in $files} continue
        lappend files $file
        if {![file readable $file]} {
            error "cell kinds: Liberty $file can't be read"
        }
        set handle [open $file rb]
        if {[string match *.gz $file]} {
            zlib push gunzip $handle
        }
        fconfigure $handle -translation auto -encoding iso8859-1
        set text [read $handle]
        close $handle
        set starts [regexp -all -inline -indices {\n\s*cell\s*\(\s*"?[^")\s]+"?\s*\)} $text]
        lappend starts [list [string length $text] [string length $text]]
        for {set i 0} {$i < [llength $starts] - 1} {incr i} {
            set from [lindex $starts $i 0]
            set to [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]
            set body [string range $text $from $to]
            if {![regexp {clock_gating_integrated_cell\s*:} $body]} continue
            regexp {cell\s*\(\s*"?([^")\s]+)"?\s*\)} $body -> cell
            set pins {}
            set marks [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?\w+"?\s*\)} $body]
            lappend marks [list [string length $body] [string length $body]]
            for {set j 0} {$j < [llength $marks] - 1} {incr j} {
                set pin_body [string range $body [lindex $marks $j 0] [expr {[lindex $marks [expr {$j + 1}] 0] - 1}]]
                regexp {pin\s*\(\s*"?(\w+)"?\s*\)} $pin_body -> pin
                foreach {attribute role} {clock_gate_clock_pin clock clock_gate_enable_pin enable
                                          clock_gate_test_pin test clock_gate_out_pin out} {
                    if {[regexp "${attribute}\\s*:\\s*true" $pin_body]} {
                        dict set pins $role $pin
                    }
                }
            }
            foreach role {clock enable out} {
                if {![dict exists $pins $role]} {
                    error "cell kinds: clock gate $cell in $file has no $role pin marked"
                }
            }
            dict set gates $cell $pins
        }
    }
    if {![llength $files]} {
        error "cell kinds: no Liberty read"
    }
    set ::cell_kinds_gates $gates
    return $gates
}

# buffer, inverter, clock_gate or "" for a master name
proc cell_kind {name} {
    if {[info exists ::cell_kinds($name)]} {
        return $::cell_kinds($name)
    }
    set kind ""
    if {[dict exists [liberty_clock_gates] $name]} {
        set kind clock_gate
    } else {
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells]} {
            set cell [lindex $cells 0]
            if {[get_property $cell is_buffer]} {
                set kind buffer
            } elseif {[get_property $cell is_inverter]} {
                set kind inverter
            }
        }
    }
    set ::cell_kinds($name) $kind
    return $kind
}

# Buffer or inverter (either passes a clock or a chain bit, maybe inverted)
proc cell_is_repeater {name} {
    return [expr {[cell_kind $name] in {buffer inverter}}]
}

# Input and output pin of a buffer or inverter master (dbMaster)
proc repeater_pins {master} {
    set in ""
    set out ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT { set in [$mterm getName] }
            OUTPUT { set out [$mterm getName] }
        }
    }
    if {$in eq "" || $out eq ""} {
        error "cell kinds: [$master getName] has no single input and output"
    }
    return [list $in $out]
}

# Pin of a clock gate master name by its role: clock, enable, test or out
proc clock_gate_pin {name role} {
    set gates [liberty_clock_gates]
    if {![dict exists $gates $name $role]} {
        error "cell kinds: $name has no clock gate pin $role"
    }
    return [dict get $gates $name $role]
}
