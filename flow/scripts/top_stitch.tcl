# scan chains
# The RTL runs each chain through its banks: chain k (0 to 7) through chains 0 to 3 of bank k, chain 8
# through chain 4 of banks 0 to 3 and chain 9 through chain 4 of banks 4 to 7. The top's own flops are
# stitched here between a chain's last bank and its scan_out. Flops that share a leaf of the tree follow
# each other, so the shift hop between them sees no variation of the tree, and the leaves follow a snake
# over 20 um columns from west to east. The core_clk flops are cut into eight equal shares, each ending
# at its end nearer its scan_out pin, since scan_out is timed from the last flop in functional mode
# too; the ring_clk flops go on chain 8.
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

proc distance {inst box} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# The flops go ahead of the pin that drives scan_out: the port buffer's input, or the port itself.
proc stitch_chain {index flops} {
  global block scan_buffer

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    error "scan: scan_out\[$index\] has no net"
  }
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] \
      && [llength [$port_net getITerms]] == 1} {
    set tail [[$driver getInst] findITerm A]
  } else {
    set buffer [odb::dbInst_create $block $scan_buffer output_scan_$index]
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [expr {[$pin yMin] - [ord::microns_to_dbu 2.16]}]
    $buffer setPlacementStatus PLACED
    $bterm disconnect
    [$buffer findITerm A] connect $port_net
    set out_net [odb::dbNet_create $block scan_out_net_$index]
    [$buffer findITerm Y] connect $out_net
    $bterm connect $out_net
    set tail [$buffer findITerm A]
  }

  set previous [$tail getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts "scan: chain $index has [llength $flops] top flops after its banks"
}

# A share ends at its end nearer the chain's scan_out pin, and must not end on a synchronizer's first
# stage.
proc share {flops index} {
  global block
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  if {[distance [lindex $flops end] $box] > [distance [lindex $flops 0] $box]} {
    set flops [lreverse $flops]
  }
  if {[string match *first_stage* [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

set core_flops [top_flops core_clk]
set core_count [llength $core_flops]
for {set segment 0} {$segment < 8} {incr segment} {
  set bank [expr {$segment / 2 + ($segment % 2) * 4}]
  set first [expr {$segment * $core_count / 8}]
  set last [expr {($segment + 1) * $core_count / 8 - 1}]
  stitch_chain $bank [share [lrange $core_flops $first $last] $bank]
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
