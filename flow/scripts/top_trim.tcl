# Clock trim by threshold swaps on the routed top, sourced by top_vt.tcl after top_eco_lib.tcl.
#
# The post-route balance (top_eco.tcl) chooses its chains on one extraction and the reroute that
# follows it changes the clock wires: in the sixth pass of the build the register tree of the input
# ports came out up to 23 ps (SS) earlier than its own routed figures below level 2, and the group
# means spread 55.1 ps at SS against 30.0 ps predicted. A threshold swap moves no cell and no wire, so
# here the clock's leaf groups are read on the rerouted database's own extraction and the groups
# furthest from the sinks' mean are moved towards it by swapping the threshold of clock buffers on their
# own path: a slower threshold for an early group, a faster one for a late group. A swap changes a
# buffer's delay by about a fifth at SS and a seventh at FF (ASAP7 BUFx2 and BUFx12, the Liberty
# tables at 10 ps input slew), so it corrects SS about three times as much as FF.
#
# Buffers on the path to a bank's clock pin are never swapped, so the banks' taps stay where the
# balance put them. Each round reads the arrivals again after its swaps.

# relative change of a cell's delay for one step: {slow fast} factors
set ::trim_factor [dict create \
  slower [dict create _SL {_L 1.19 1.12} _L {_R 1.27 1.15}] \
  faster [dict create _R {_L 0.78 0.85} _L {_SL 0.85 0.90}]]

# the threshold suffix of an ASAP7 master and its stem
proc trim_vt {master} {
  if {[regexp {^(.*_ASAP7_75t)(_SL|_L|_R)$} $master -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

# The clock cells above each leaf group, from its leaf driver up to the clock port: dict key -> list of
# instance names, leaf first. Registers, clock gates and bank taps' paths are left out by the caller.
proc trim_paths {groups} {
  set block [ord::get_db_block]
  set paths {}
  dict for {key pins} $groups {
    set first [lindex $pins 0]
    set slash [string last / $first]
    set inst [$block findInst [string range $first 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm CLK] getNet]
    set path {}
    for {set depth 0} {$depth < 48} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      lappend path [$cell getName]
      set next ""
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
          set next $input_net
          break
        }
      }
      if {$next eq ""} break
      set net $next
    }
    dict set paths $key $path
  }
  return $paths
}

# clock cells on the path of any bank's clock pin
proc trim_bank_cells {clock} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match mgr_bank* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $clock] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      dict set cells [$cell getName] 1
      set input [$cell findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $cells
}

# delay of a clock cell at each corner (ps): output arrival less input arrival
proc trim_cell_delay {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set in {}
  set out {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT" && $in eq ""} {
      set in [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set out [$mterm getName]
    }
  }
  set a [eco_corner_arrivals $name/$in]
  set b [eco_corner_arrivals $name/$out]
  return [list [expr {[dict get $b slow] - [dict get $a slow]}] [expr {[dict get $b fast] - [dict get $a fast]}]]
}

# One clock, up to rounds rounds of at most per_round swaps. Groups whose mean lies more than tolerance
# ps from the sinks' mean at either corner are taken, furthest first; for each, the buffer on its path
# with the fewest sinks below it whose swap brings the group nearer without taking any group below the
# buffer further than the worst distance now is swapped. Returns the number of swaps.
proc trim_clock {clock rounds tolerance per_round} {
  set block [ord::get_db_block]
  set groups [eco_groups $clock]
  set paths [trim_paths $groups]
  set banned [trim_bank_cells $clock]
  # groups below each cell, and sinks below each cell
  set below {}
  set sinks {}
  dict for {key path} $paths {
    set size [llength [dict get $groups $key]]
    foreach name $path {
      dict lappend below $name $key
      dict incr sinks $name $size
    }
  }
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [eco_group_means $clock] keys slow fast sizes
    set total 0
    set sum_slow 0.0
    set sum_fast 0.0
    foreach s $slow f $fast size $sizes {
      incr total $size
      set sum_slow [expr {$sum_slow + $size * $s}]
      set sum_fast [expr {$sum_fast + $size * $f}]
    }
    set mean_slow [expr {$sum_slow / $total}]
    set mean_fast [expr {$sum_fast / $total}]
    set offset {}
    set worst 0.0
    foreach key $keys s $slow f $fast {
      set os [expr {$s - $mean_slow}]
      set of [expr {$f - $mean_fast}]
      dict set offset $key [list $os $of]
      set worst [expr {max($worst, abs($os), abs($of))}]
    }
    puts [format "trim: %s round %d, group means %.1f ps (SS) and %.1f ps (FF) at most from the mean, %d swaps so far" \
      $clock $round [eco_spread_only $offset slow] [eco_spread_only $offset fast] $swaps]
    set order [lsort -real -decreasing -index 1 [lmap key $keys {
      lassign [dict get $offset $key] os of
      list $key [expr {max(abs($os), abs($of))}]
    }]]
    set done 0
    set touched {}
    foreach item $order {
      lassign $item key distance
      if {$distance <= $tolerance || $done >= $per_round} break
      lassign [dict get $offset $key] os of
      # the direction that shrinks the larger distance
      set direction [expr {(abs($os) >= abs($of) ? $os : $of) > 0 ? "faster" : "slower"}]
      set candidates {}
      foreach name [dict get $paths $key] {
        if {[dict exists $banned $name] || [dict exists $touched $name]} continue
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        set split [trim_vt $master]
        if {$split eq ""} continue
        lassign $split stem vt
        if {![dict exists $::trim_factor $direction $vt]} continue
        lassign [dict get $::trim_factor $direction $vt] to factor_slow factor_fast
        if {[[ord::get_db] findMaster $stem$to] eq "NULL"} continue
        lappend candidates [list $name [dict get $sinks $name] $stem$to $factor_slow $factor_fast]
      }
      foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate name count new_master factor_slow factor_fast
        lassign [trim_cell_delay $name] delay_slow delay_fast
        set ds [expr {$delay_slow * ($factor_slow - 1.0)}]
        set df [expr {$delay_fast * ($factor_fast - 1.0)}]
        set before 0.0
        set after 0.0
        foreach other [dict get $below $name] {
          lassign [dict get $offset $other] s f
          set before [expr {max($before, abs($s), abs($f))}]
          set after [expr {max($after, abs($s + $ds), abs($f + $df))}]
        }
        if {$after < $before - 0.5 || ($after <= $tolerance && abs($os + $ds) < abs($os) - 0.5)} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster $new_master]
          foreach other [dict get $below $name] {
            lassign [dict get $offset $other] s f
            dict set offset $other [list [expr {$s + $ds}] [expr {$f + $df}]]
          }
          dict set touched $name 1
          incr done
          incr swaps
          break
        }
      }
    }
    if {$done == 0} break
  }
  lassign [eco_group_means $clock] keys slow fast sizes
  eco_spread_report $clock "after the trim" $slow $fast $sizes
  return $swaps
}

# largest distance from the mean in an offset dict, at one corner
proc eco_spread_only {offset corner} {
  set index [expr {$corner eq "slow" ? 0 : 1}]
  set worst 0.0
  dict for {key pair} $offset {
    set worst [expr {max($worst, abs([lindex $pair $index]))}]
  }
  return $worst
}
