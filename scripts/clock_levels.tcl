set clock_levels 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

if {!$tree_built} {
    if {!$::env(FLAT_IDEAL_OK)} {
        fail "no clock tree, since the net $largest_net drives $largest_leaf register clock pins, so insertion delay and skew can't be judged"
    }
    puts "clocks no_tree $largest_leaf $largest_net"
}

# constraints
# Port budgets play no part in clock arrival. The SDC is read with ideal clocks, which skips its search
# for the mean arrival over every register, and the clocks are propagated after.
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [format "%d %.1f %.1f %.1f" $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc group_of {name} {
    if {[regexp {^([^/]+)/} $name -> first] && $first in $::bank_names} {
        return $first
    }
    return top
}

set bank_names {}
foreach bank $banks {
    lappend bank_names [get_full_name $bank]
}

# insertion delay of every register
# A register's figure is midway between its early and late arrival, which takes out the SDC's even derates.
set clock_names {}
set delays {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    lappend clock_names $clock_name
    set rise_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set rising [all_registers -clock_pins -edge_triggered -rise_clock $clock]
    set all [all_registers -clock_pins -clock $clock]
    if {[llength $rising] != [llength $all]} {
        fail "$clock_name reaches [expr {[llength $all] - [llength $rising]}] registers on a falling edge or through a latch, which this check does not measure"
    }
    foreach pin $rising {
        set cell [get_property [$pin instance] ref_name]
        if {![info exists checked_cells($cell)]} {
            set edges [[lindex [$pin vertices] 0] out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "Reg Clk to Q" && [[lindex [$edge timing_arcs] 0] from_edge_name] ne "rise"} {
                    fail "$cell is clocked on the falling edge of its clock pin, which this check does not measure"
                }
            }
            $edges finish
            set checked_cells($cell) 1
        }
        set register [get_full_name [$pin instance]]
        if {[info exists clock_of($register)]} {
            fail "$register is clocked by both $clock_of($register) and $clock_name"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
        }
        set clock_of($register) $clock_name
        set latency($register) [expr {($early + $late) / 2 - $rise_time}]
        dict lappend delays [list $clock_name [group_of $register]] $latency($register)
    }
}

foreach clock_name $clock_names {
    foreach group [concat top $bank_names] {
        if {![dict exists $delays [list $clock_name $group]]} {
            fail "no $clock_name register in $group"
        }
        puts "clocks latency $clock_name $group [stats [dict get $delays [list $clock_name $group]]]"
    }
}

# register pins
foreach pin [all_registers -data_pins] {
    set data_register([get_full_name $pin]) [get_full_name [$pin instance]]
}
foreach pin [all_registers -output_pins] {
    set output_register([get_full_name $pin]) [get_full_name [$pin instance]]
}

# a pin that case analysis holds, such as a scan enable
proc held_constant {pin} {
    set held 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire" && [$edge is_disabled_constant]} {
            set held 1
        }
    }
    $edges finish
    return $held
}

# Registers whose timed data pins the loads reach through buffers and inverters alone, staying on the
# side of the bank that inside names.
proc registers_after {loads bank inside} {
    set found {}
    set visited {}
    while {[llength $loads]} {
        set loads [lassign $loads pin]
        set name [get_full_name $pin]
        if {[dict exists $visited $name] || [string match $bank/* $name] != $inside} {
            continue
        }
        dict set visited $name 1
        if {[info exists ::data_register($name)]} {
            if {![held_constant $pin]} {
                dict set found $::data_register($name) 1
            }
            continue
        }
        if {[$pin is_top_level_port]} {
            continue
        }
        set output [repeater_pin [$pin instance] output]
        if {$output eq ""} {
            continue
        }
        foreach next [flat_net_pins $output] {
            if {[$next is_load]} {
                lappend loads $next
            }
        }
    }
    return [dict keys $found]
}

# The register behind a driver, through buffers and inverters alone.
proc register_before {driver} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set name [get_full_name $driver]
        if {[info exists ::output_register($name)]} {
            return $::output_register($name)
        }
        if {[$driver is_top_level_port]} {
            return ""
        }
        set input [repeater_pin [$driver instance] input]
        if {$input eq ""} {
            return ""
        }
        set driver ""
        foreach pin [flat_net_pins $input] {
            if {[$pin is_driver]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
    }
    return ""
}

# port registers and their partners
# Each pair is launch then capture, and its skew is the capture register's insertion delay less the
# launch register's.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set pairs {}
set port_registers {}
set skews {}
foreach bank $banks {
    set bank_name [get_full_name $bank]
    set pins [$bank pin_iterator]
    while {[$pins has_next]} {
        set port_pin [$pins next]
        if {[$port_pin is_pwr_gnd]} {
            continue
        }
        set driver ""
        set loads {}
        foreach pin [flat_net_pins $port_pin] {
            if {[$pin is_driver]} {
                set driver $pin
            } elseif {[$pin is_load]} {
                lappend loads $pin
            }
        }
        if {$driver eq ""} {
            continue
        }

        # clock pins
        # sta crashes on the properties of a top-level port, so a port is looked up among the clock sources.
        if {[$driver is_top_level_port]} {
            if {[get_full_name $driver] in $clock_ports} {
                continue
            }
        } elseif {[get_property $driver is_clock]} {
            continue
        }

        set launch [register_before $driver]
        if {$launch eq ""} {
            continue
        }
        set driven_inside [string match $bank_name/* [get_full_name $driver]]
        foreach capture [registers_after $loads $bank_name [expr {!$driven_inside}]] {
            if {!([info exists clock_of($launch)] && [info exists clock_of($capture)])} {
                continue
            }
            if {$clock_of($launch) ne $clock_of($capture)} {
                continue
            }
            set port_register [expr {$driven_inside ? $launch : $capture}]
            set clock_name $clock_of($capture)
            set skew [expr {$latency($capture) - $latency($launch)}]
            dict set port_registers $clock_name $bank_name $port_register $latency($port_register)
            dict lappend skews [list $clock_name $bank_name] $skew
            dict set pairs [list $launch $capture] [list $clock_name $skew [group_of $launch] [group_of $capture]]
        }
    }
    $pins finish
}

foreach clock_name $clock_names {
    set bank_means {}
    foreach bank_name $bank_names {
        if {![dict exists $port_registers $clock_name $bank_name]} {
            fail "no $clock_name port register found at $bank_name"
        }
        puts "clocks port_latency $clock_name $bank_name [stats [dict values [dict get $port_registers $clock_name $bank_name]]]"
        puts "clocks skew $clock_name $bank_name [stats [dict get $skews [list $clock_name $bank_name]]]"
        lappend bank_means [lindex [stats [dict get $delays [list $clock_name $bank_name]]] 2]
    }

    # pair furthest from the mean skew
    # A pair between two banks is counted once here, though it appears in the figures of both banks.
    set values {}
    dict for {ends pair} $pairs {
        if {[lindex $pair 0] eq $clock_name} {
            lappend values [lindex $pair 1]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set furthest 0.0
    set worst ""
    dict for {ends pair} $pairs {
        lassign $pair pair_clock skew
        if {$pair_clock eq $clock_name && abs($skew - $mean) >= $furthest} {
            set furthest [expr {abs($skew - $mean)}]
            set worst [format "%.1f %s %s" $skew {*}$ends]
        }
    }
    puts [format "clocks skew_mean %s %.1f %.1f %s" $clock_name $mean $furthest $worst]
    puts [format "clocks bank_spread %s %.1f" $clock_name \
        [expr {[tcl::mathfunc::max {*}$bank_means] - [tcl::mathfunc::min {*}$bank_means]}]]
}

# pair list
set rows {}
dict for {ends pair} $pairs {
    lappend rows [concat $pair $ends]
}
set file [open $::env(FLAT_REPORT) w]
puts $file "clock skew launch_level capture_level launch capture"
foreach row [lsort -real -index 1 $rows] {
    puts $file [format "%s %.1f %s %s %s %s" {*}$row]
}
close $file

puts "clocks done [expr {[clock seconds] - $started}]"
