# Procedures of the post-route stages (top_eco.tcl, top_vt.tcl, top_finish.tcl), sourced after
# top_balance.tcl.
#
# Arrivals here are read at each corner: the late arrival of the clock's rising edge, as the timer
# gives it on the extracted wires. The clock stage's balance reads the slow corner alone, which is
# enough there but not after routing: the extraction rules are the same at every corner, so a branch
# that owes its delay to long wires keeps it at FF while the cells around it get faster. In the build
# of 8a3cf3e the link state's port registers sat at the register mean at SS (+1 to +30 ps) and 35 to
# 50 ps after it at FF, and sign-off's port skew failed at FF alone (51.1 ps, limit 47.05 ps).

# late arrival (ps) of the clock's rising edge at a pin, by corner name
proc eco_corner_arrivals {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no pin $pin_name"
  }
  set found {}
  foreach vertex [$pin vertices] {
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge ne "rise"} continue
      set value [expr {$seconds * 1e12}]
      if {![dict exists $found $corner] || $value > [dict get $found $corner]} {
        dict set found $corner $value
      }
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      error "eco: no $corner arrival of a rising clock edge at $pin_name"
    }
  }
  return $found
}

# Delay of a chain buffer that drives another chain buffer on extracted wires, at each corner:
# {slow fast} in ps.
proc eco_chain_delays {} {
  # arrivals are read from the timer's path search, which the worst slack brings up to date
  sta::worst_slack_cmd max
  set slow {}
  set fast {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match balance_* [$inst getName]] || [[$inst getMaster] getName] ne $::balance_cell} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match balance_* [[$load getInst] getName]] || [[[$load getInst] getMaster] getName] ne $::balance_cell} continue
    set name [$inst getName]
    set at_output [eco_corner_arrivals $name/Y]
    set at_input [eco_corner_arrivals $name/A]
    lappend slow [expr {[dict get $at_output slow] - [dict get $at_input slow]}]
    lappend fast [expr {[dict get $at_output fast] - [dict get $at_input fast]}]
  }
  if {[llength $slow] < 10} {
    error "eco: only [llength $slow] chain buffers to measure the chain delay on"
  }
  set delays [list [balance_mean $slow] [balance_mean $fast]]
  puts [format "eco: %d chain buffers measured, %.1f ps each at SS, %.1f ps at FF" [llength $slow] {*}$delays]
  return $delays
}

# leaf groups of a clock's top registers: the key of balance_insert -> the registers' clock pins
proc eco_groups {clock} {
  set groups {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match mgr_bank* $master] || [string match ICG* $master]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      error "eco: register [$inst getName] ($master) has no CLK pin"
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {[balance_drives_tree $leaf]} {
      set key split:[$leaf getName]
    } else {
      set key [balance_input_pin $leaf]
    }
    dict lappend groups $key [$inst getName]/CLK
  }
  return $groups
}

# {keys slow fast sizes edges}: each leaf group's key, mean late arrival at SS and at FF (ps), sinks, and
# the slew (ps, slowest corner) at the key, the pin that a chain would be put ahead of
proc eco_group_means {clock} {
  sta::worst_slack_cmd max
  set groups [eco_groups $clock]
  set keys {}
  set slow {}
  set fast {}
  set sizes {}
  set edges {}
  dict for {key pins} $groups {
    set sum_slow 0.0
    set sum_fast 0.0
    foreach pin $pins {
      set arrivals [eco_corner_arrivals $pin]
      set sum_slow [expr {$sum_slow + [dict get $arrivals slow]}]
      set sum_fast [expr {$sum_fast + [dict get $arrivals fast]}]
    }
    set count [llength $pins]
    set edge 0.0
    if {![string match split:* $key]} {
      set edge [get_property [sta::find_pin $key] slew_max]
    }
    lappend edges $edge
    lappend keys $key
    lappend slow [expr {$sum_slow / $count}]
    lappend fast [expr {$sum_fast / $count}]
    lappend sizes $count
  }
  return [list $keys $slow $fast $sizes $edges]
}

proc eco_percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {max(0, int(ceil([llength $sorted] * $fraction)) - 1)}]
  return [lindex $sorted $index]
}

# Balances one clock on the extracted arrivals at both corners and returns the number of buffers.
#
# A chain buffer adds d_slow at SS and d_fast at FF, so chains move every group along the same line,
# and what sets a group apart at FF once SS is balanced (its share of wire delay) no chain can change.
# Chains can only delay, so a group that is late at FF is brought back to the others by delaying the
# others further. The base target is the clock stage's: the latest group mean at SS, the latest 2% of
# groups aside, or the latest bank's registers, whichever is later. Targets from the base to span ps
# later are tried in step ps; for each, the groups' counts are set as in the clock stage and then moved
# by up to three buffers towards the FF mean (eco_joint_counts), and the predicted spread is the largest
# distance of a group mean from the sinks' mean, at SS or at FF. The earliest target within 2 ps of the
# least spread is taken. Bank pins are aimed at the target less the
# bank's insertion, at SS, as in the clock stage.
proc eco_balance {clock bank_view delays {tolerance 8} {span 60} {step 5}} {
  lassign $delays d_slow d_fast
  lassign [eco_group_means $clock] keys slow fast sizes edges
  # A chain ahead of a leaf driver whose input edge is slow (the end of a long wire) does not add its
  # delay: it takes the slow edge off the leaf driver. In the build of 69879f7 the link state's seven
  # leaf groups, whose drivers sat 115 ps (SS) down one wire, got one chain cell each and came out 23 ps
  # (SS) and 27 ps (FF) earlier than the other groups against the prediction, 55 ps before the mean at
  # SS. Such groups take no chain here; the others are balanced around them.
  set fixed [lmap edge $edges {expr {$edge > $::eco_slow_edge_ps}}]
  puts [format "eco: %s, %d leaf groups with an edge over %.0f ps at their chain pin take no chain" \
    $clock [tcl::mathop::+ 0 {*}$fixed] $::eco_slow_edge_ps]
  set bank_groups [balance_bank_groups $clock]
  set insertion [balance_bank_insertion $bank_view $clock]
  set latest_bank [tcl::mathfunc::max {*}[concat {*}[dict values $bank_groups]]]
  set base [expr {max([eco_percentile $slow 0.98], $latest_bank + $insertion)}]

  eco_spread_report $clock "extracted" $slow $fast $sizes

  set trials {}
  for {set raise 0} {$raise <= $span} {incr raise $step} {
    set target [expr {$base + $raise}]
    set counts [eco_joint_counts $slow $fast $sizes $fixed $target $d_slow $d_fast $tolerance]
    lassign [eco_predict $slow $fast $sizes $counts $d_slow $d_fast] spread_slow spread_fast
    set spread [expr {max($spread_slow, $spread_fast)}]
    set buffers [tcl::mathop::+ {*}$counts]
    puts [format "eco: %s target %.1f ps (+%d): spread %.1f ps at SS, %.1f ps at FF, %d buffers" \
      $clock $target $raise $spread_slow $spread_fast $buffers]
    lappend trials [list $raise $spread $buffers]
  }
  set least [tcl::mathfunc::min {*}[lmap trial $trials {lindex $trial 1}]]
  foreach trial $trials {
    if {[lindex $trial 1] <= $least + 2.0} {
      set raise [lindex $trial 0]
      break
    }
  }
  set target [expr {$base + $raise}]
  set counts [eco_joint_counts $slow $fast $sizes $fixed $target $d_slow $d_fast $tolerance]
  puts [format "eco: %s registers aimed at %.1f ps at SS (base %.1f ps, +%d ps), bank pins at %.1f ps (%.1f ps of insertion in the bank)" \
    $clock $target $base $raise [expr {$target - $insertion}] $insertion]

  set inserted 0
  foreach key $keys count $counts {
    if {$count > 0 && ![info exists ::eco_dry_run]} {
      balance_insert $key $count
      incr inserted $count
    }
  }
  dict for {pin arrivals} $bank_groups {
    set gap [expr {$target - $insertion - [lindex $arrivals 0]}]
    if {$gap > $tolerance} {
      set count [expr {int(round($gap / $d_slow))}]
      if {$count > 0 && ![info exists ::eco_dry_run]} {
        balance_insert $pin $count
        incr inserted $count
      }
    }
  }
  set predicted_slow {}
  set predicted_fast {}
  foreach s $slow f $fast count $counts {
    lappend predicted_slow [expr {$s + $count * $d_slow}]
    lappend predicted_fast [expr {$f + $count * $d_fast}]
  }
  eco_spread_report $clock "predicted" $predicted_slow $predicted_fast $sizes
  puts [format "eco: %s, %d buffers" $clock $inserted]
  return $inserted
}

proc eco_counts {slow target delay tolerance} {
  lmap mean $slow {
    expr {$target - $mean > $tolerance ? int(round(($target - $mean) / $delay)) : 0}
  }
}

# Counts aimed at both corners: from the counts at SS alone, each group takes the count within three
# of it that brings it nearest to the target at SS and to the sinks' mean at FF, the larger of the two
# distances counting.
proc eco_joint_counts {slow fast sizes fixed target d_slow d_fast tolerance} {
  set counts [lmap count [eco_counts $slow $target $d_slow $tolerance] held $fixed {expr {$held ? 0 : $count}}]
  set total 0
  set sum_fast 0.0
  foreach f $fast size $sizes count $counts {
    incr total $size
    set sum_fast [expr {$sum_fast + $size * ($f + $count * $d_fast)}]
  }
  set target_fast [expr {$sum_fast / $total}]
  lmap s $slow f $fast count $counts held $fixed {
    set best $count
    set best_cost inf
    set last [expr {$held ? 0 : $count + 3}]
    for {set n [expr {max(0, $count - 3)}]} {$n <= $last} {incr n} {
      set cost [expr {max(abs($s + $n * $d_slow - $target), abs($f + $n * $d_fast - $target_fast))}]
      if {$cost < $best_cost - 0.5 || ($cost < $best_cost + 0.5 && abs($n - $count) < abs($best - $count))} {
        set best $n
        set best_cost $cost
      }
    }
    set best
  }
}

set ::eco_slow_edge_ps 50

# largest distance of a group mean from the sinks' mean, at SS and at FF
proc eco_predict {slow fast sizes counts d_slow d_fast} {
  set total 0
  set sum_slow 0.0
  set sum_fast 0.0
  set moved_slow {}
  set moved_fast {}
  foreach s $slow f $fast size $sizes count $counts {
    set s [expr {$s + $count * $d_slow}]
    set f [expr {$f + $count * $d_fast}]
    lappend moved_slow $s
    lappend moved_fast $f
    incr total $size
    set sum_slow [expr {$sum_slow + $size * $s}]
    set sum_fast [expr {$sum_fast + $size * $f}]
  }
  set mean_slow [expr {$sum_slow / $total}]
  set mean_fast [expr {$sum_fast / $total}]
  set spread_slow [tcl::mathfunc::max {*}[lmap s $moved_slow {expr {abs($s - $mean_slow)}}]]
  set spread_fast [tcl::mathfunc::max {*}[lmap f $moved_fast {expr {abs($f - $mean_fast)}}]]
  return [list $spread_slow $spread_fast]
}

proc eco_spread_report {clock label slow fast sizes} {
  set zeros [lmap size $sizes {expr 0}]
  lassign [eco_predict $slow $fast $sizes $zeros 0 0] spread_slow spread_fast
  set line [format "eco: %s group means (%s): SS %.1f to %.1f ps, FF %.1f to %.1f ps; largest distance from the mean %.1f ps at SS, %.1f ps at FF (%d groups)" \
    $clock $label [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $spread_slow $spread_fast [llength $slow]]
  puts $line
  return $line
}

# long nets
# A load pin whose slew exceeds the limit on the extracted wires lies at the far end of a long net:
# repair_design, which reads the nets that it edits without wires, left 44 such pins in the build of
# 8a3cf3e (wire25864/A at 466.8 ps, a single-load net driven by another repair buffer). Each such net
# gets buffers on the line from its driver to the centre of its failing loads, one for each segment_um
# of distance after the first, and the last of them drives those loads. Driver pins over the limit
# (an overloaded net) are left to repair_design.
proc eco_split_long_nets {report cell {least_um 20} {segment_um 90} {bank_slew_ps 300}} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set nets {}
  set skipped 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set slash [string last / $pin_name]
    if {$slash < 0} {
      incr skipped
      continue
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      incr skipped
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      incr skipped
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      incr skipped
      continue
    }
    dict lappend nets [$net getName] $iterm
  }
  # Bank input pins carry no slew limit in the banks' timing views, so the report above never lists
  # them, while the bank's first cell behind a pin sees the top wire's edge: flat timing of the build of
  # 8a3cf3e read 486 to 552 ps there (u_bank7/arrival_mgid[118], u_bank5's scan input), and setup into
  # banks 5 and 7 missed by up to 42.6 ps for it. Bank pins over bank_slew_ps at SS are taken in too.
  # With 200 ps and segments of 70 um (410 bank pins, 817 buffers in all; a dry run put half of their
  # places in the spine between the bank rows and half over the banks), the repair's incremental
  # global route was still in its maze passes after 43 minutes and was stopped; 300 ps and 90 um
  # take the worst pins with about one buffer each.
  set bank_pins 0
  foreach inst [$block getInsts] {
    if {![string match mgr_bank* [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set slew [get_property $pin slew_max]
      if {$slew > $bank_slew_ps} {
        dict lappend nets [$net getName] $iterm
        incr bank_pins
      }
    }
  }
  puts "eco: $bank_pins bank input pins over $bank_slew_ps ps"
  set count 0
  dict for {net_name iterms} $nets {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set box [$driver getBBox]
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        incr skipped
        continue
      }
      set box [[lindex $bterms 0] getBBox]
    }
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set load_x [balance_mean $xs]
    set load_y [balance_mean $ys]
    set distance [ord::dbu_to_microns [expr {int(abs($load_x - $driver_x) + abs($load_y - $driver_y))}]]
    if {$distance < $least_um} {
      incr skipped
      continue
    }
    # one buffer a segment of at most segment_um, evenly spaced from the loads back to the driver
    set buffers [expr {max(1, int(ceil($distance / $segment_um)) - 1)}]
    set pins [lmap iterm $iterms {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    set loads [llength $pins]
    set net_now $net_name
    for {set j $buffers} {$j >= 1} {incr j -1} {
      set fraction [expr {double($j) / ($buffers + 1)}]
      set x [ord::dbu_to_microns [expr {int($driver_x + ($load_x - $driver_x) * $fraction)}]]
      set y [ord::dbu_to_microns [expr {int($driver_y + ($load_y - $driver_y) * $fraction)}]]
      if {[info exists ::eco_dry_run]} {
        puts "eco: would buffer $net_now ($loads loads, $distance um) at $x $y"
        continue
      }
      incr count
      if {[catch {insert_buffer -buffer_cell $cell -net $net_now -load_pins $pins -location [list $x $y] \
                    -buffer_name eco_slew_$count -net_name eco_slew_net_$count} message]} {
        puts "eco: no slew buffer on $net_name: $message"
        incr count -1
        break
      }
      # The buffer takes a number after the name given, so it is found as the new driver of the pins
      # that it was put ahead of. Taken from the net's first load instead, every later buffer went
      # in ahead of the first one again: the chain ran from the driver to the buffer nearest it and
      # back to the first, and in the build of 69879f7 that last wire of up to 418 um gave the worst
      # slew pins at sign-off (eco_slew_14633886/A, 1.078 ns).
      set first [lindex $pins 0]
      set slash [string last / $first]
      set load [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
      set buffer [[[$load getNet] getFirstOutput] getInst]
      set pins [list [$buffer getName]/A]
    }
    puts [format "eco: %s, %d loads %.1f um from the driver: %d slew buffers" $net_name $loads $distance $buffers]
  }
  puts "eco: $count slew buffers on long nets, $skipped violations left to repair_design"
  return $count
}

# Bank re-aim of the second repair round
# The first round's balance aimed each bank's clock pin at the registers' target less the bank view's
# clock tree path. The target is a late arrival, which carries the SDC's late derate (1.05 on cells and
# wires), while the view's path carries none, so the banks were aimed 0.05 x 248.5 = 12.4 ps late at SS;
# and the top's groups came out about 17 ps earlier than predicted after the reroute. The flat clock
# level check of the seventh pass then read the banks' registers 19 to 37 ps after the top's and failed
# (69.3 ps against 50, the link state's columns into banks 2 and 6). Here each bank's register latency
# is taken as its pin's late arrival plus the view's path with the late derate, and each bank that
# lies more than tolerance ps after the top registers' mean at SS is moved earlier: whole chain cells
# come out of its tap's path, and the rest is taken by faster thresholds on the chain cells left.
set ::eco_late_derate 1.05

# the balance chain cells on the path of a bank's clock pin, tap first: cells that drive one load
proc eco_bank_chain {inst clock} {
  set chain {}
  set net [[$inst findITerm $clock] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match balance_* [$cell getName]] && [[$cell getMaster] getName] eq $::balance_cell
        && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1} {
      lappend chain $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# takes a chain cell out: its load moves onto its input net
proc eco_remove_chain_cell {cell} {
  set in_net [[$cell findITerm A] getNet]
  set out_net [[$cell findITerm Y] getNet]
  set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

proc eco_reaim_banks {clock bank_view delays {tolerance 4}} {
  lassign $delays d_slow d_fast
  set insertion [expr {[balance_bank_insertion $bank_view $clock] * $::eco_late_derate}]
  lassign [eco_group_means $clock] keys slow fast sizes
  set total 0
  set sum 0.0
  foreach s $slow n $sizes {
    incr total $n
    set sum [expr {$sum + $n * $s}]
  }
  set mean [expr {$sum / $total}]
  # the step of a threshold swap on one chain cell, from the trim's factors (top_trim.tcl)
  set swap_step [expr {$d_slow * (1.0 - 0.78)}]
  set removed 0
  set swapped 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match mgr_bank* [[$inst getMaster] getName]]} continue
    set arrival [dict get [eco_corner_arrivals [$inst getName]/$clock] slow]
    set offset [expr {$arrival + $insertion - $mean}]
    set chain [eco_bank_chain $inst $clock]
    set cut 0
    set swaps 0
    if {$offset > $tolerance} {
      set cut [expr {min([llength $chain], int(floor(($offset + $swap_step / 2) / $d_slow)))}]
      set rest [expr {$offset - $cut * $d_slow}]
      set swaps [expr {max(0, min([llength $chain] - $cut, int(round($rest / $swap_step))))}]
      if {![info exists ::eco_dry_run]} {
        foreach cell [lrange $chain 0 [expr {$cut - 1}]] {
          eco_remove_chain_cell $cell
        }
        set stem [string map {_R {}} $::balance_cell]
        foreach cell [lrange $chain $cut [expr {$cut + $swaps - 1}]] {
          $cell swapMaster [[ord::get_db] findMaster ${stem}_L]
        }
      }
      incr removed $cut
      incr swapped $swaps
    }
    puts [format "eco: %s %s pin at %.1f ps at SS, registers at %.1f ps against the top's mean %.1f ps (%+.1f): %d of %d chain cells out, %d to a faster threshold" \
      $clock [$inst getName] $arrival [expr {$arrival + $insertion}] $mean $offset $cut [llength $chain] $swaps]
  }
  return [list $removed $swapped]
}

# clock repeaters
# A branch of a register tree whose wire is most of its delay keeps that delay at FF while the cells
# around it get faster, so its registers drift late against the mean at FF alone. A repeater midway on
# each such branch takes a share of the wire at both corners. A net is taken when it is a branch that
# clock tree synthesis built (clknet_*, or the output of a buffer that its wire repair put on such a
# net, so no trunk, bank tap or balance chain moves), its wire delay from driver to the farthest load
# exceeds wire_ps at FF, its loads are all buffers and it spans more than least_um. Returns the
# repeaters' names.
proc eco_clock_repeaters {report {wire_ps 60.0} {least_um 100.0} {cell BUFx12_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] isBlock]} continue
    if {![string match clknet_* [$net getName]]} {
      set input [$driver_inst findITerm A]
      if {![regexp {^(wire|max_length)[0-9]+$} [$driver_inst getName]] || $input eq "NULL" ||
          [$input getNet] eq "NULL" || ![string match clknet_* [[$input getNet] getName]]} continue
    }
    if {[catch {eco_corner_arrivals "[$driver_inst getName]/[[$driver getMTerm] getName]"} at_driver]} continue
    set loads {}
    set clean 1
    set wire_fast 0.0
    set wire_slow 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match BUF* [$master getName]]} {
        set clean 0
        break
      }
      set at_load [eco_corner_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set fast [expr {[dict get $at_load fast] - [dict get $at_driver fast]}]
      if {$fast > $wire_fast} {
        set wire_fast $fast
        set wire_slow [expr {[dict get $at_load slow] - [dict get $at_driver slow]}]
      }
      lappend loads $iterm
    }
    if {!$clean || [llength $loads] == 0 || $wire_fast < $wire_ps} continue
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    if {$span < $least_um} continue
    lappend candidates [list $net $driver_inst $loads $wire_fast $wire_slow $span]
  }

  set inserted {}
  foreach item $candidates {
    lassign $item net driver_inst loads wire_fast wire_slow span
    set xs 0.0
    set ys 0.0
    set names {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set count [llength $loads]
    lassign [$driver_inst getLocation] dx dy
    set x [expr {($dx + $xs / $count) / 2000.0}]
    set y [expr {($dy + $ys / $count) / 2000.0}]
    set name [$net getName]
    set repeater clock_repeater_[llength $inserted]
    insert_buffer -buffer_cell $cell -net $name -load_pins $names -location [list $x $y] \
      -buffer_name $repeater -net_name ${repeater}_net
    # the resizer appends a number to the names given, so the repeater is read back from the loads
    set new_net [[lindex $loads 0] getNet]
    set new_inst [[$new_net getFirstOutput] getInst]
    if {[$new_inst getName] eq [$driver_inst getName] || [[$new_inst getMaster] getName] ne $cell} {
      error "eco: no repeater found on the loads of $name"
    }
    lappend inserted [$new_inst getName]
    set line [format "clock repeater: net %s (driver %s, %d loads, %.1f um), wire %.1f ps at FF and %.1f ps at SS; %s at (%.1f, %.1f) um" \
      $name [$driver_inst getName] $count $span $wire_fast $wire_slow [$new_inst getName] $x $y]
    puts "eco: $line"
    set out [open $report a]
    puts $out $line
    close $out
  }
  if {[llength $inserted] == 0} {
    set out [open $report a]
    puts $out "clock repeater: no branch over $wire_ps ps of wire at FF"
    close $out
  }
  return $inserted
}

# scan hold between clock branches
# A scan input fed from a flop on another leaf of the tree sees the skew between the two branches, and
# the reroute after the repair moves that skew by up to 25 ps. Such hops get a hold buffer ahead of the
# scan input until the timer reads margin_ps of hold slack, on top of the repair's own margin. Hops
# within one leaf keep their skew through the reroute and are left to the repair.
proc eco_scan_hold_buffers {report margin_ps cell {rounds 3}} {
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd min
    set hops {}
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set input [$inst findITerm SI]
      set net [$input getNet]
      if {$net eq "NULL"} continue
      set source [$net getFirstOutput]
      while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set upstream [[[$source getInst] findITerm A] getNet]
        set source [expr {$upstream eq "NULL" ? "NULL" : [$upstream getFirstOutput]}]
      }
      if {$source eq "NULL" || ![string match SDF* [[[$source getInst] getMaster] getName]]} continue
      if {[[[$source getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} continue
      set slack [get_property [get_pins [$inst getName]/SI] slack_min]
      if {$slack eq "INF" || $slack >= $margin_ps} continue
      lappend hops [list $inst $net]
    }
    if {[llength $hops] == 0} break
    foreach hop $hops {
      lassign $hop inst net
      lassign [$inst getLocation] x y
      incr total
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list [$inst getName]/SI] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name scan_hold_$total -net_name scan_hold_net_$total
    }
    set line "scan hold: round $round, [llength $hops] hops between leaves under $margin_ps ps, $total buffers in all"
    puts "eco: $line"
    set out [open $report a]
    puts $out $line
    close $out
  }
  return $total
}
