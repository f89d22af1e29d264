# scan chains
# Chains 0 to 7 take a share of the top's core_clk flops and then chains 0 to 3 of bank k. Flops that
# share a leaf of the tree follow each other, so the shift hop between them sees no variation of the
# tree, and the leaves follow a snake over 20 um columns from west to east. The flops are cut into eight
# equal shares, so the share that ends nearest a column's two banks feeds them. Chain 8 takes the top's
# ring_clk flops and then chain 4 of banks 0 to 3, chain 9 chain 4 of banks 4 to 7.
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

# A pin leaves its tie net, and the tie cell goes once nothing else reads it.
proc release_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

proc port_buffer {name bterm} {
  global block scan_buffer
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[$pin yMin] - [ord::microns_to_dbu 2.16]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each link is a flop or a bank chain {bank index}.
proc stitch_chain {index links} {
  global block

  set bterm [$block findBTerm "scan_in\[$index\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $port_net
  }
  set buffer [port_buffer input_scan_$index $bterm]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$buffer findITerm Y] connect $previous

  set flops 0
  foreach link $links {
    if {[llength $link] == 2} {
      lassign $link bank chain
      set scan_in [$bank findITerm "scan_in\[$chain\]"]
      release_tie $scan_in
      $scan_in connect $previous
      set scan_out [$bank findITerm "scan_out\[$chain\]"]
      set previous [$scan_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$bank getName]_scan_out_$chain"]
        $scan_out connect $previous
      }
    } else {
      [$link findITerm SI] connect $previous
      set previous [[$link findITerm QN] getNet]
      incr flops
    }
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  release_tie $bterm
  set buffer [port_buffer output_scan_$index $bterm]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $out_net
  $bterm connect $out_net
  puts "scan: chain $index has $flops top flops and [expr {[llength $links] - $flops}] bank chains"
}

# a share of the top must not end on a synchronizer's first stage
proc share {flops first last} {
  set part [lrange $flops $first $last]
  if {[string match *first_stage* [[lindex $part end] getName]]} {
    set part [lreplace $part end-1 end [lindex $part end] [lindex $part end-1]]
  }
  return $part
}

set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  set inst [$block findInst u_bank$bank]
  if {$inst eq "NULL"} {
    error "scan: no instance u_bank$bank"
  }
  lappend banks $inst
}

set core_flops [top_flops core_clk]
set core_count [llength $core_flops]
for {set segment 0} {$segment < 8} {incr segment} {
  set bank [expr {$segment / 2 + ($segment % 2) * 4}]
  set first [expr {$segment * $core_count / 8}]
  set last [expr {($segment + 1) * $core_count / 8 - 1}]
  set links [share $core_flops $first $last]
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend links [list [lindex $banks $bank] $chain]
  }
  stitch_chain $bank $links
}

set links [top_flops ring_clk]
foreach bank {0 1 2 3} {
  lappend links [list [lindex $banks $bank] 4]
}
stitch_chain 8 $links
stitch_chain 9 [lmap bank {4 5 6 7} {list [lindex $banks $bank] 4}]

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained} {
  error "scan: $unchained flops are on no chain"
}
