# Hand balance of the top's clock trees after clock_tree_synthesis.
#
# The tree builder puts the clock gates on its macro tree and balances their branches coarsely, which
# spread the top's core_clk registers over 146 ps at SS. Here every leaf driver of the top's registers
# (a tree buffer or a clock gate) gets a chain of delay buffers ahead of its clock input, so that the
# mean arrival of its registers at SS meets the latest leaf's. The banks are then clocked from a trunk of
# their own, with a tap buffer at each bank's pin and a chain ahead of the tap, so that their registers
# meet the top's: the bank's insertion delay is the mean of the minimum and maximum clock tree paths of
# its slow timing view.
#
# The procedures read the slow corner's arrival (arrival_max_rise) from the current parasitic estimate.

set ::balance_cell BUFx2_ASAP7_75t_R
set ::balance_split_cell BUFx4_ASAP7_75t_R
set ::balance_count 0
# Cells and nets are named with this prefix and a count; the post-route stage sets its own.
set ::balance_prefix balance

proc balance_db_inst {name} {
  return [[ord::get_db_block] findInst $name]
}

# clock input of a leaf driver: A of a buffer, CLK of a clock gate
proc balance_input_pin {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$inst getName]/$name
    }
  }
  error "balance: [$inst getName] ([[$inst getMaster] getName]) has no clock input"
}

proc balance_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}

# The clock gate above a leaf driver, or the leaf driver itself when no gate lies above it.
proc balance_gate_of {inst} {
  set current $inst
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[string match ICG* [[$current getMaster] getName]]} {
      return $current
    }
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $inst
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return $inst
    }
    set current [$driver getInst]
  }
  error "balance: no end above [$inst getName]"
}

# Whether a leaf driver also drives tree buffers or clock gates; a delay ahead of it would delay those
# too, so its registers get a buffer of their own first.
proc balance_drives_tree {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# leaf groups of a clock: input pin of the leaf driver -> arrivals at the registers it clocks. With
# level gate, registers behind a clock gate are grouped at the gate.
proc balance_groups {clock {level leaf}} {
  set groups {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match mgr_bank* $master] || [string match ICG* $master]} continue
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      error "balance: register [$inst getName] ($master) has no CLK pin"
    }
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    if {$level eq "gate"} {
      set gate [balance_gate_of $leaf]
      if {$gate ne $leaf} {
        set leaf $gate
      }
    }
    if {$leaf eq [$driver getInst] && [balance_drives_tree $leaf]} {
      set pin split:[$leaf getName]
    } else {
      set pin [balance_input_pin $leaf]
    }
    dict lappend groups $pin [balance_arrival [$inst getName]/CLK]
  }
  return $groups
}

proc balance_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# A chain of count delay buffers ahead of pin, placed on the pin; the legalizer moves them beside it.
# The database is edited directly, since insert_buffer updates the parasitic estimate at each call.
proc balance_insert {pin count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  if {[string match split:* $pin]} {
    set pin [balance_split [string range $pin 6 end]]
    incr count -1
  }
  set slash [string last / $pin]
  set load [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  set box [$load getBBox]
  set x [$box xMin]
  set y [$box yMin]
  for {set i 0} {$i < $count} {incr i} {
    incr ::balance_count
    set net [$load getNet]
    set buffer [odb::dbInst_create $block $master ${::balance_prefix}_$::balance_count]
    set new_net [odb::dbNet_create $block ${::balance_prefix}_net_$::balance_count]
    $new_net setSigType CLOCK
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $load connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Moves the registers of a leaf driver that also drives the tree onto a buffer of their own, and
# returns that buffer's input pin.
proc balance_split {driver_name} {
  set block [ord::get_db_block]
  set driver [$block findInst $driver_name]
  set output [$driver findITerm Y]
  if {$output eq "NULL"} {
    set output [$driver findITerm GCLK]
  }
  set net [$output getNet]
  incr ::balance_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_split_cell] ${::balance_prefix}_$::balance_count]
  set new_net [odb::dbNet_create $block ${::balance_prefix}_net_$::balance_count]
  $new_net setSigType CLOCK
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $new_net
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {int([balance_mean $xs])}] [expr {int([balance_mean $ys])}]
  $buffer setPlacementStatus PLACED
  return [$buffer getName]/A
}

# Delays each group whose mean arrival lies more than tolerance ps before target. The first round
# assumes step ps a buffer, more than one buffer gives, so that it stops short of the target; later
# rounds add one buffer a group.
proc balance_to_target {groups_script target {tolerance 8} {step 40} {rounds 12}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    # The buffers are legalized before each round's estimate, since the legalizer moves them by up to
    # 35 um from a leaf driver's pin.
    detailed_placement -max_displacement {2000 400}
    estimate_parasitics -placement
    set groups [uplevel #0 $groups_script]
    set inserted 0
    dict for {pin arrivals} $groups {
      set gap [expr {$target - [balance_mean $arrivals]}]
      if {$gap > $tolerance} {
        set count [expr {$round == 1 ? max(1, int($gap / $step)) : 1}]
        balance_insert $pin $count
        incr inserted $count
      }
    }
    puts [format "balance: round %d, target %.1f ps, %d groups, %d buffers inserted" $round $target \
      [dict size $groups] $inserted]
    if {$inserted == 0} {
      return
    }
  }
  puts "balance: stopped after $rounds rounds"
}

proc balance_report {label groups} {
  set means {}
  set all {}
  dict for {pin arrivals} $groups {
    lappend means [balance_mean $arrivals]
    lappend all {*}$arrivals
  }
  puts [format "balance: %s: %d groups, %d sinks, group means %.1f to %.1f ps, sinks %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $means] [llength $all] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [balance_mean $all]]
  return [balance_mean $all]
}

# target: the latest group mean, ignoring the latest fraction of groups
proc balance_target {groups {ignore 0.02}} {
  set means [lsort -real [lmap {pin arrivals} $groups {balance_mean $arrivals}]]
  set index [expr {max(0, int(ceil([llength $means] * (1.0 - $ignore))) - 1)}]
  return [lindex $means $index]
}

# bank clock pins of a clock, with their arrivals, as groups of one
# A group is keyed by the input of the bank's tap buffer, so that delay goes in ahead of the tap and
# the tap still drives the bank's pin.
proc balance_bank_groups {pin_name} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match mgr_bank* [[$inst getMaster] getName]]} {
      set pin [$inst getName]/$pin_name
      set tap [[[[$inst findITerm $pin_name] getNet] getFirstOutput] getInst]
      dict set groups [$tap getName]/A [list [balance_arrival $pin]]
    }
  }
  return $groups
}

# Mean clock tree path of the bank's slow view for a clock pin, from its Liberty text.
proc balance_bank_insertion {liberty pin_name} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "balance: no pin $pin_name in $liberty"
  }
  set block [string range $text $start [expr {$start + 2000}]]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # \x7b is an opening brace, written so that the procedure's braces stay balanced
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) \\\x7b\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $block -> value]} {
      error "balance: no $type for $pin_name in $liberty"
    }
    lappend values $value
  }
  return [balance_mean $values]
}

# trunk for the banks' pins of a clock
# The trunk is drawn from the pins themselves: a root buffer midway between the outermost pins, one
# buffer midway between the pins of each half, and a tap buffer beside each bank pin, so every bank
# pin sits at the same wire length from the root. The first trunk drove the pins straight from one
# buffer a half placed at the banks' mean, which left the farther column 38 ps late once extracted.
proc balance_bank_trunk {clock pin_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  # The trunk hangs on the clock input buffer's output where the clock stage put one.
  set input [$block findInst input_$clock]
  if {$input ne "NULL"} {
    set port_net [[$input findITerm Y] getNet]
  } else {
    set port_net [$block findNet $clock]
  }
  set south [balance_db_inst u_bank4]
  set north [balance_db_inst u_bank0]
  set spine_y [expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / 2}]
  set tap_offset [ord::microns_to_dbu 4]

  set pins {}
  foreach inst [$block getInsts] {
    if {[string match mgr_bank* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm $pin_name]
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $iterm]
    }
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

  set root [odb::dbInst_create $block $master ${clock}_bank_root]
  set root_net [odb::dbNet_create $block ${clock}_bank_trunk]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  $root setLocation $centre_x $spine_y
  $root setPlacementStatus PLACED

  foreach side {west east} {
    set members [lmap pin $pins {expr {(($side eq "west") == ([lindex $pin 0] < $centre_x)) ? $pin : [continue]}}]
    set side_xs [lmap pin $members {lindex $pin 0}]
    set half [odb::dbInst_create $block $master ${clock}_bank_$side]
    set half_net [odb::dbNet_create $block ${clock}_bank_${side}_net]
    $half_net setSigType CLOCK
    [$half findITerm A] connect $root_net
    [$half findITerm Y] connect $half_net
    $half setLocation [expr {([tcl::mathfunc::min {*}$side_xs] + [tcl::mathfunc::max {*}$side_xs]) / 2}] $spine_y
    $half setPlacementStatus PLACED

    foreach pin $members {
      lassign $pin x y bank iterm
      set tap [odb::dbInst_create $block $master ${clock}_tap_[$bank getName]]
      set tap_net [odb::dbNet_create $block ${clock}_[$bank getName]]
      $tap_net setSigType CLOCK
      [$tap findITerm A] connect $half_net
      [$tap findITerm Y] connect $tap_net
      $iterm connect $tap_net
      set tap_y [expr {$y > $spine_y ? $y - $tap_offset : $y + $tap_offset}]
      $tap setLocation [expr {$x - [[$tap getMaster] getWidth] / 2}] $tap_y
      $tap setPlacementStatus PLACED
    }
  }
}

# post-route balance
# The clock stage balances on the placement estimate, which put buffer 1's gated head registers 100 ps
# before buffer 3's register tree once the routed wires were extracted (runs/top_route.rst). On the
# routed database, with the extracted SPEF read, each leaf group (and each bank's tap) whose mean arrival
# at SS lies more than tolerance ps before the target gets a chain of delay buffers ahead of its clock
# input. The count is set in one step from the delay of the clock stage's chain buffers on the extracted
# wires: a net that the edit touches loses its extracted parasitics, so the arrivals are read only once.

# Mean SS delay of a chain buffer that drives another chain buffer, on extracted wires.
proc balance_chain_delay {} {
  set delays {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match balance_* [$inst getName]] || [[$inst getMaster] getName] ne $::balance_cell} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {![string match balance_* [[$load getInst] getName]] || [[[$load getInst] getMaster] getName] ne $::balance_cell} continue
    set name [$inst getName]
    lappend delays [expr {[balance_arrival $name/Y] - [balance_arrival $name/A]}]
  }
  if {[llength $delays] < 10} {
    error "balance: only [llength $delays] chain buffers to measure the chain delay on"
  }
  set delay [balance_mean $delays]
  puts [format "balance: %d chain buffers measured, %.1f ps each at SS (%.1f to %.1f ps)" [llength $delays] \
    $delay [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
  return $delay
}

# Balances one clock on the extracted arrivals and returns the number of buffers inserted. The target is
# the latest leaf group's mean (the latest 2% of groups aside) or the latest bank's registers, whichever
# is later, so that nothing is asked to come earlier.
proc balance_extracted {clock bank_view delay {tolerance 8}} {
  set groups [balance_groups $clock]
  set bank_groups [balance_bank_groups $clock]
  set insertion [balance_bank_insertion $bank_view $clock]
  balance_report "$clock on extracted wires" $groups
  balance_report "$clock bank pins on extracted wires" $bank_groups
  set latest_bank [tcl::mathfunc::max {*}[concat {*}[dict values $bank_groups]]]
  set target [expr {max([balance_target $groups], $latest_bank + $insertion)}]
  puts [format "balance: %s registers aimed at %.1f ps, bank pins at %.1f ps (%.1f ps of insertion in the bank)" \
    $clock $target [expr {$target - $insertion}] $insertion]
  set inserted 0
  set predicted {}
  foreach {level level_groups level_target} [list registers $groups $target banks $bank_groups [expr {$target - $insertion}]] {
    dict for {pin arrivals} $level_groups {
      set mean [balance_mean $arrivals]
      set count 0
      if {$level_target - $mean > $tolerance} {
        set count [expr {int(round(($level_target - $mean) / $delay))}]
      }
      if {$count > 0} {
        balance_insert $pin $count
        incr inserted $count
      }
      if {$level eq "registers"} {
        lappend predicted [expr {$mean + $count * $delay}]
      }
    }
  }
  puts [format "balance: %s, %d buffers; predicted group means %.1f to %.1f ps" $clock $inserted \
    [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted]]
  return $inserted
}

# clock slew at the registers
# The tree builder's leaf nets reach registers that lie far apart with a slow edge: sign-off read 160.3 ps
# at TT on 72 of u_ring_port's registers (limit 60 ps), on leaves that span the ring pins and banks 0 and
# 4, and the clock stage's estimate reads up to 210 ps at SS there. Each register leaf net whose slowest
# clock pin exceeds limit ps at SS has its registers cut into groups no wider than span um (half the
# perimeter of their box), each behind a buffer of its own at the group's centre. It runs ahead of the
# balance, which then sees the new buffers as leaf drivers.
set ::balance_leaf_cell BUFx12_ASAP7_75t_L

proc balance_bisect {members span} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= 1 || [ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [balance_bisect [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [balance_bisect [lrange $sorted $half end] $span]]
}

proc balance_slow_leaves {limit span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_leaf_cell]
  set leaves {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [[$inst getMaster] getName]
    if {[string match mgr_bank* $name] || [string match ICG* $name]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max_rise]
    dict lappend leaves [[$iterm getNet] getName] [list $slew $iterm]
  }
  set split 0
  set buffers 0
  dict for {net_name entries} $leaves {
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 0}]]
    if {$worst <= $limit} continue
    set net [$block findNet $net_name]
    set members {}
    foreach entry $entries {
      set iterm [lindex $entry 1]
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $x $y $iterm]
    }
    set groups [balance_bisect $members $span]
    foreach group $groups {
      incr ::balance_count
      set buffer [odb::dbInst_create $block $master ${::balance_prefix}_leaf_$::balance_count]
      set new_net [odb::dbNet_create $block ${::balance_prefix}_leaf_net_$::balance_count]
      $new_net setSigType CLOCK
      foreach member $group {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      set xs [lmap member $group {lindex $member 0}]
      set ys [lmap member $group {lindex $member 1}]
      $buffer setLocation [expr {int([balance_mean $xs])}] [expr {int([balance_mean $ys])}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    incr split
    puts [format "clock slew: %s, %d registers up to %.1f ps at SS, cut in %d groups" $net_name \
      [llength $entries] $worst [llength $groups]]
  }
  puts "clock slew: $split leaf nets cut, $buffers buffers"
}
