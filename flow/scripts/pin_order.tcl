proc read_pin_order {path} {
    set columns {
        facing {row orientation edge}
        pin {layer width depth}
        span {name edge layer from to spread least}
        bus {span port}
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set facing {}
    set pins {}
    set spans {}
    set ports {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {![dict exists $columns $keyword]} {
            error "$path:$number: unknown record '$keyword'"
        }
        set names [dict get $columns $keyword]
        if {[llength $words] != [llength $names] + 1} {
            error "$path:$number: $keyword takes [llength $names] fields ([join $names {, }]), found [expr {[llength $words] - 1}]"
        }
        set record [dict create line $number]
        foreach name $names value [lrange $words 1 end] {
            dict set record $name $value
        }
        set problem ""
        switch $keyword {
            facing {
                if {[dict get $record row] ni {north south}} {
                    set problem "row must be north or south"
                } elseif {[dict get $record orientation] ni {R0 MX MY R180}} {
                    set problem "orientation must be R0, MX, MY or R180"
                } elseif {[dict get $record edge] ni {north south east west}} {
                    set problem "unknown edge [dict get $record edge]"
                } elseif {[dict exists $facing [dict get $record row]]} {
                    set problem "second facing record for the [dict get $record row] row"
                } else {
                    dict set facing [dict get $record row] $record
                }
            }
            pin {
                if {![string is double -strict [dict get $record width]] || [dict get $record width] <= 0 ||
                    ![string is double -strict [dict get $record depth]] || [dict get $record depth] <= 0} {
                    set problem "pin width and depth must be positive numbers in um"
                } else {
                    dict set pins [dict get $record layer] $record
                }
            }
            span {
                set name [dict get $record name]
                if {[dict exists $spans $name]} {
                    set problem "span $name is given twice"
                } elseif {[dict get $record edge] ni {north south east west}} {
                    set problem "unknown edge [dict get $record edge]"
                } elseif {![regexp {^[a-z][a-z0-9_]*([+-][0-9]+(\.[0-9]+)?)?$} [dict get $record from]] ||
                          ![regexp {^[a-z][a-z0-9_]*([+-][0-9]+(\.[0-9]+)?)?$} [dict get $record to]]} {
                    set problem "span ends must be a mark, optionally plus or minus a distance in um"
                } elseif {[dict get $record spread] ni {even placer}} {
                    set problem "spread must be even or placer"
                } elseif {![regexp {^([0-9]+(\.[0-9]+)?)(um|tracks)$} [dict get $record least] -> value -> unit]} {
                    set problem "least spacing must be a number followed by um or tracks"
                } else {
                    dict set record least_value $value
                    dict set record least_unit $unit
                    dict set record buses {}
                    dict set spans $name $record
                }
            }
            bus {
                set span [dict get $record span]
                set port [dict get $record port]
                if {![dict exists $spans $span]} {
                    set problem "bus $port names span $span, which is not given above it"
                } elseif {[dict exists $ports $port]} {
                    set problem "bus $port is given twice"
                } else {
                    dict set ports $port 1
                    dict set spans $span buses [concat [dict get $spans $span buses] [list $port]]
                }
            }
        }
        if {$problem ne ""} {
            error "$path:$number: $problem"
        }
    }

    if {![dict size $spans]} {
        error "$path: no spans"
    }
    dict for {name span} $spans {
        if {![llength [dict get $span buses]]} {
            error "$path:[dict get $span line]: span $name holds no bus"
        }
        if {[dict get $span spread] eq "even" && ![dict exists $pins [dict get $span layer]]} {
            error "$path:[dict get $span line]: span $name is spread evenly on [dict get $span layer], which has no pin record"
        }
    }
    return [dict create facing $facing pins $pins spans $spans]
}

# A span end is a mark, optionally plus or minus a distance in um.
proc pin_order_position {marks text} {
    regexp {^([a-z][a-z0-9_]*)(([+-])([0-9.]+))?$} $text -> mark -> sign distance
    if {![dict exists $marks $mark]} {
        error "unknown mark $mark in span end $text (known: [join [dict keys $marks] {, }])"
    }
    set base [dict get $marks $mark]
    if {$sign eq "+"} {
        return [expr {$base + $distance}]
    } elseif {$sign eq "-"} {
        return [expr {$base - $distance}]
    }
    return $base
}

# Bits of a bus among a list of terminal names, by index.
proc pin_order_bits {terminals bus} {
    set bits {}
    foreach terminal $terminals {
        if {$terminal eq $bus} {
            lappend bits [list -1 $terminal]
        } elseif {[string first "$bus\[" $terminal] == 0 && [regexp {\[(\d+)\]$} $terminal -> index]} {
            lappend bits [list $index $terminal]
        }
    }
    if {![llength $bits]} {
        error "no terminal named $bus"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc pin_order_span_bits {terminals span} {
    return [concat {*}[lmap bus [dict get $span buses] {pin_order_bits $terminals $bus}]]
}

# The die edge that a cell edge lands on when the cell is turned.
proc turned_edge {orientation edge} {
    set turns {
        R0 {north north south south east east west west}
        MX {north south south north east east west west}
        MY {north north south south east west west east}
        R180 {north south south north east west west east}
    }
    return [dict get [dict get $turns $orientation] $edge]
}
