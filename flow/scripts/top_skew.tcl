# Endpoint-driven clock swaps on the routed top, sourced by top_vt.tcl in the second round (6_vt2)
# after the clock trim and the data paths' threshold swaps.
#
# The trim (top_trim.tcl) moves leaf groups towards the registers' mean, and the data swaps stop where
# a path has no faster or slower cell left. What is left are endpoints whose own clock is a few
# picoseconds off for their paths: an input port's register clocked late for its hold, or a clock gate
# early for the setup of its enable. Here each such endpoint's clock path, and the clock path of the
# register that launches its worst path, is offered a threshold swap in the direction that helps (a later
# capture or an earlier launch for setup, the reverse for hold), and the timer judges each swap on both
# corners: it stays only if the worst and total negative slack of setup and hold, read at the data and
# output pins of every register and clock gate below the swapped cell, fall; no port register moves
# further than limits(port) ps from the registers' mean at either corner, and no register more than
# limits(shift) ps from where the stage found it. A swap moves no cell and no
# wire. Buffers on the path of a bank's clock pin are never swapped.

namespace eval skew {
  variable limits
  # a clock cell is offered only if it clocks at most this many registers
  set limits(sinks) 64
  set limits(port) 40.0
  set limits(shift) 12.0
}

# registers at the top's ports: the first after an input and the last ahead of an output, from the
# timer's paths
proc skew_port_registers {} {
  set registers {}
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if {![$pin is_top_level_port]} {
      dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 8] {
    foreach end [skew_path_ends $path_end max] {
      lassign $end register direction
      if {$direction eq "earlier"} {
        dict set registers $register 1
      }
    }
  }
  return $registers
}

# the timed pins of a register or clock gate: its data inputs and its outputs, not its clock pins
proc skew_register_pins {name} {
  set inst [[ord::get_db_block] findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set term [[$iterm getMTerm] getName]
    if {$term in {CLK GCLK}} continue
    set pin [sta::find_pin $name/$term]
    if {$pin ne "" && $pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# cost of a set of pins: worst and total negative slack of setup and hold over the corners (ps)
proc skew_local_cost {pins} {
  set worst 0.0
  set total 0.0
  foreach pin $pins {
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} continue
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return [expr {-20.0 * $worst - $total}]
}

# the clock cells above each register and clock gate (leaf first), and the registers and clock gates
# below each cell
proc skew_index {clock} {
  set block [ord::get_db_block]
  set groups [eco_groups $clock]
  dict for {key path} [trim_paths $groups] {
    set registers [lmap pin [dict get $groups $key] {string range $pin 0 [expr {[string last / $pin] - 1}]}]
    set gates {}
    set index 0
    foreach name $path {
      incr index
      foreach register [concat $registers $gates] {
        dict lappend ::skew::below $name $register
      }
      if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} {
        lappend gates $name
        if {![dict exists $::skew::above $name]} {
          dict set ::skew::above $name [lrange $path $index end]
        }
      }
    }
    foreach register $registers {
      dict set ::skew::above $register $path
      dict set ::skew::clock_of $register $clock
    }
  }
}

# late arrival of a register's clock pin at both corners: {slow fast}
proc skew_arrival {register} {
  set a [eco_corner_arrivals $register/CLK]
  return [list [dict get $a slow] [dict get $a fast]]
}

# worst slack (ps) of the timer's path ends of one type (max: setup, min: hold). The timer's
# worst_slack_cmd was not used here: in a trial on the seventh pass's database it read setup at
# -1,274.7 ps after some clock swaps while report_checks and the path search read -16.3 ps.
proc skew_worst {type} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $type -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

# the next threshold of a clock cell in a direction (later: slower, earlier: faster), or ""
proc skew_next_master {master direction} {
  set split [trim_vt $master]
  if {$split eq ""} {
    return ""
  }
  lassign $split stem vt
  set map [expr {$direction eq "later" ? {_SL _L _L _R} : {_R _L _L _SL}}]
  if {![dict exists $map $vt]} {
    return ""
  }
  set name $stem[dict get $map $vt]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# the register of a path's startpoint or endpoint, and the clock direction that helps the path
proc skew_path_ends {path_end type} {
  set ends {}
  set end_pin [[$path_end path] pin]
  if {![$end_pin is_top_level_port]} {
    set end_inst [[sta::sta_to_db_inst [$end_pin instance]] getName]
    lappend ends [list $end_inst [expr {$type eq "max" ? "later" : "earlier"}]]
  }
  # the launching register: the owner of the path's first output pin that is not a clock pin
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver] || [get_property $pin is_clock]} continue
    lappend ends [list [[sta::sta_to_db_inst [$pin instance]] getName] [expr {$type eq "max" ? "earlier" : "later"}]]
    break
  }
  return $ends
}

proc skew_run {report {rounds 4} {setup_margin 1.0} {hold_margin 1.0}} {
  set block [ord::get_db_block]
  set ::skew::below {}
  set ::skew::above {}
  set ::skew::clock_of {}
  set banned {}
  foreach clock {core_clk ring_clk} {
    skew_index $clock
    set banned [dict merge $banned [trim_bank_cells $clock]]
  }
  set ports [skew_port_registers]
  # each clock's register mean at each corner, and the port registers' largest distance from it
  set start {}
  set sums {}
  dict for {register path} $::skew::above {
    if {![dict exists $::skew::clock_of $register]} continue
    set clock [dict get $::skew::clock_of $register]
    lassign [skew_arrival $register] s f
    dict set start $register [list $s $f]
    dict lappend sums $clock [list $s $f]
  }
  set count [dict size $start]
  set mean {}
  dict for {clock pairs} $sums {
    dict set mean $clock [list [balance_mean [lmap pair $pairs {lindex $pair 0}]] \
                               [balance_mean [lmap pair $pairs {lindex $pair 1}]]]
  }
  set distance 0.0
  set port_count 0
  dict for {register arrivals} $start {
    if {[dict exists $ports $register]} {
      lassign $arrivals s f
      lassign [dict get $mean [dict get $::skew::clock_of $register]] mean_slow mean_fast
      set distance [expr {max($distance, abs($s - $mean_slow), abs($f - $mean_fast))}]
      incr port_count
    }
  }
  set port_limit [expr {max($distance, $::skew::limits(port))}]
  set setup [expr {[skew_worst max]}]
  set hold [expr {[skew_worst min]}]
  set out [open $report a]
  puts $out [format "clock swaps by endpoint: start %.1f ps setup, %.1f ps hold; %d registers, %d at ports, at most %.1f ps from the mean" \
    $setup $hold $count $port_count $distance]
  close $out

  set accepted 0
  set tried 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set offers {}
    foreach type {max min} margin [list $setup_margin $hold_margin] {
      foreach path_end [find_timing_paths -path_delay $type -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $margin -sort_by_slack] {
        foreach end [skew_path_ends $path_end $type] {
          lassign $end register direction
          if {![dict exists $::skew::above $register]} continue
          if {![dict exists $offers $register]} {
            dict set offers $register $direction
          } elseif {[dict get $offers $register] ne $direction} {
            dict set offers $register both
          }
        }
      }
    }
    set round_accepted 0
    # a cell is tried once a round, for the first register below it that asks
    set seen {}
    dict for {register direction} $offers {
      if {$direction eq "both"} continue
      foreach name [dict get $::skew::above $register] {
        if {[dict exists $banned $name] || [dict exists $seen $name]} continue
        dict set seen $name 1
        set below [dict get $::skew::below $name]
        if {[llength $below] > $::skew::limits(sinks)} break
        set cell [$block findInst $name]
        set old [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $old]} continue
        set new [skew_next_master $old $direction]
        if {$new eq ""} continue
        set pins {}
        foreach other $below {
          lappend pins {*}[skew_register_pins $other]
        }
        set before [skew_local_cost $pins]
        incr tried
        $cell swapMaster [[ord::get_db] findMaster $new]
        set keep [expr {[skew_local_cost $pins] < $before - 0.5}]
        foreach other $below {
          if {!$keep} break
          if {![dict exists $start $other]} continue
          lassign [skew_arrival $other] s f
          lassign [dict get $start $other] s0 f0
          if {abs($s - $s0) > $::skew::limits(shift) || abs($f - $f0) > $::skew::limits(shift)} {
            set keep 0
          } elseif {[dict exists $ports $other]} {
            lassign [dict get $mean [dict get $::skew::clock_of $other]] mean_slow mean_fast
            if {max(abs($s - $mean_slow), abs($f - $mean_fast)) > $port_limit} {
              set keep 0
            }
          }
        }
        # and the design's worst setup and hold slack do not fall
        if {$keep} {
          set now_setup [expr {[skew_worst max]}]
          set now_hold [expr {[skew_worst min]}]
          if {$now_setup < min($setup, 0.0) - 0.05 || $now_hold < min($hold, 0.0) - 0.05} {
            puts [format "skew: %s %s to %s below %s left out: worst setup %.1f ps, hold %.1f ps" \
              $name $old $new $register $now_setup $now_hold]
            set keep 0
          }
        }
        if {$keep} {
          puts [format "skew: %s %s to %s, for %s (%s)" $name $old $new $register $direction]
          set setup $now_setup
          set hold $now_hold
          incr accepted
          incr round_accepted
          break
        }
        $cell swapMaster [[ord::get_db] findMaster $old]
      }
    }
    set setup [expr {[skew_worst max]}]
    set hold [expr {[skew_worst min]}]
    puts [format "skew: round %d, %d registers offered, %d swaps kept (%d tried in all), setup %.1f ps, hold %.1f ps" \
      $round [dict size $offers] $round_accepted $tried $setup $hold]
    if {$round_accepted == 0} break
  }
  set out [open $report a]
  puts $out [format "clock swaps by endpoint: %d kept of %d tried; setup %.1f ps, hold %.1f ps" \
    $accepted $tried $setup $hold]
  close $out
  return $accepted
}

# The trim of top_trim.tcl, one round at a time, each round undone and the trim ended if it takes
# the design's worst setup or hold more than 1 ps below where the trim began. In the second round
# of the eighth pass the unguarded trim took setup from -15.2 to -26.1 ps (TNS -207 to -625 ps)
# with 128 swaps while it brought core_clk's groups from 36.8 / 42.3 ps (SS / FF) to 31.7 / 32.0 ps
# from the mean.
proc skew_trim {clock rounds tolerance per_round} {
  set block [ord::get_db_block]
  set start_setup [skew_worst max]
  set start_hold [skew_worst min]
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set masters {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        dict set masters [$inst getName] $master
      }
    }
    set count [trim_clock $clock 1 $tolerance $per_round]
    if {$count == 0} break
    set setup [skew_worst max]
    set hold [skew_worst min]
    if {$setup < min($start_setup, 0.0) - 1.0 || $hold < min($start_hold, 0.0) - 1.0} {
      set undone 0
      dict for {name master} $masters {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          incr undone
        }
      }
      puts [format "trim: %s round %d undone (%d swaps): setup %.1f ps and hold %.1f ps against %.1f and %.1f ps at the start" \
        $clock $round $undone $setup $hold $start_setup $start_hold]
      break
    }
    incr swaps $count
    puts [format "trim: %s round %d kept, %d swaps, setup %.1f ps, hold %.1f ps" $clock $round $count $setup $hold]
  }
  return $swaps
}
