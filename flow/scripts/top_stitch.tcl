# scan chains
# The RTL runs each chain through its banks: chain k (0 to 7) through chains 0 to 3 of bank k, chain 8
# through chain 4 of banks 0 to 3 and chain 9 through chain 4 of banks 4 to 7. The top's own flops are
# stitched here between a chain's last bank and its scan_out. Flops that share a leaf of the tree follow
# each other, so the shift hop between them sees no variation of the tree, and the leaves follow a snake
# over 20 um columns from west to east. The core_clk flops are cut into eight equal shares along the
# snake, and each share is given to the chain, and run the way, that gives the least sum of hops at its
# ends. The ring_clk flops go on chain 8.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc snake_order {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set located {}
    set x_sum 0
    set y_sum 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      lappend located [list $x $y $flop]
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {$x_sum / [llength $members]}]
    set y [expr {$y_sum / [llength $members]}]
    set column [expr {int($x / [ord::microns_to_dbu 20.0])}]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $located]] {lindex $entry 2}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $ordered]
  }
  return [concat {*}[lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]]
}

proc top_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return [snake_order $flops]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc corner {box} {
  return [list [$box xMin] [$box yMin]]
}

# The flops go ahead of the pin that drives scan_out: the port buffer's input, or the port itself.
proc stitch_chain {index flops} {
  global block scan_buffer

  # A chain must not end on a synchronizer's first stage.
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    error "scan: scan_out\[$index\] has no net"
  }
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && [llength [$port_net getITerms]] == 1} {
    set buffer [$driver getInst]
  } else {
    set buffer [odb::dbInst_create $block $scan_buffer output_scan_$index]
    $bterm disconnect
    [$buffer findITerm A] connect $port_net
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm Y] connect $out_net
    $bterm connect $out_net
  }
  set tail [$buffer findITerm A]

  # The port buffer is put beside its pin, since the placement can leave it out towards the bank that
  # drove the port before the stitch (scan_out[1]'s at 123 um from its pin).
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - [ord::microns_to_dbu 2.16]}]
  $buffer setPlacementStatus PLACED

  # The placement's repair buffers carry the bank's output up to the port. They are taken out, so that
  # the first flop is joined at the bank's pin rather than after the last of them at the north edge.
  set previous [$tail getNet]
  set stale_nets {}
  set stale_buffers {}
  while {[llength [$previous getITerms]] == 2 && [llength [$previous getBTerms]] == 0
         && [string match BUF* [[[[$previous getFirstOutput] getInst] getMaster] getName]]} {
    set buffer [[$previous getFirstOutput] getInst]
    lappend stale_nets $previous
    lappend stale_buffers $buffer
    set previous [[$buffer findITerm A] getNet]
  }
  foreach buffer $stale_buffers {
    odb::dbInst_destroy $buffer
  }

  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  foreach net $stale_nets {
    odb::dbNet_destroy $net
  }
  puts "scan: chain $index has [llength $flops] top flops after its banks"
}

# the bank's pin ahead of a share, and the flop or port after it
proc chain_ends {index} {
  global block tails
  if {$index < 8} {
    set bank [$block findInst u_bank$index]
    set pin "scan_out\[3\]"
    set after [[lindex $tails $index] getLocation]
  } else {
    set bank [$block findInst u_bank3]
    set pin "scan_out\[4\]"
    set after [corner [[$block findBTerm "scan_out\[$index\]"] getBBox]]
  }
  if {$bank eq "NULL"} {
    error "scan: no bank ahead of chain $index"
  }
  return [list [corner [[$bank findITerm $pin] getBBox]] $after]
}

proc hops {flops index} {
  lassign [chain_ends $index] before after
  return [expr {[distance [lindex $flops 0] $before] + [distance [lindex $flops end] $after]}]
}

# a share runs the way with the shorter hops
proc share {flops index} {
  if {[hops [lreverse $flops] $index] < [hops $flops $index]} {
    return [lreverse $flops]
  }
  return $flops
}

# cheapest assignment of shares (rows) to chains (columns), searched over every permutation
proc cheapest {costs row chains} {
  if {$row == [llength $costs]} {
    return {0 {}}
  }
  set best {}
  foreach chain $chains {
    lassign [cheapest $costs [expr {$row + 1}] [lsearch -all -inline -not $chains $chain]] rest order
    set total [expr {[lindex $costs $row $chain] + $rest}]
    if {$best eq {} || $total < [lindex $best 0]} {
      set best [list $total [linsert $order 0 $chain]]
    }
  }
  return $best
}

# chain tails
# Each core chain ends on one of the eight flops nearest the scan ports, since functional mode times
# scan_out from the last flop with 40% of the cycle left for the wire. The long hop from the share to
# that flop is then a shift path, which has the whole cycle.
set core_flops [top_flops core_clk]
set ports [corner [[$block findBTerm "scan_out\[0\]"] getBBox]]
set nearest {}
foreach flop $core_flops {
  if {![string match *first_stage* [$flop getName]]} {
    lappend nearest [list [distance $flop $ports] $flop]
  }
}
set tails [lmap entry [lrange [lsort -integer -index 0 $nearest] 0 7] {lindex $entry 1}]
set core_flops [lmap flop $core_flops {expr {$flop in $tails ? [continue] : $flop}}]

# shares
set core_count [llength $core_flops]
set shares {}
set costs {}
for {set segment 0} {$segment < 8} {incr segment} {
  set flops [lrange $core_flops [expr {$segment * $core_count / 8}] [expr {($segment + 1) * $core_count / 8 - 1}]]
  lappend shares $flops
  lappend costs [lmap chain {0 1 2 3 4 5 6 7} {hops [share $flops $chain] $chain}]
}
lassign [cheapest $costs 0 {0 1 2 3 4 5 6 7}] total chains
puts [format "scan: shares to chains %s, %.1f um of hops" $chains [ord::dbu_to_microns $total]]
foreach flops $shares chain $chains {
  stitch_chain $chain [linsert [share $flops $chain] end [lindex $tails $chain]]
}
stitch_chain 8 [share [top_flops ring_clk] 8]

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained} {
  error "scan: $unchained flops are on no chain"
}
