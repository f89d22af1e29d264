# Threshold round (6_vt3) on the repaired database (6_eco) and its own extraction.
#
# A threshold swap moves no cell and no wire, so the routed database stays routed and its extraction
# stays valid: every figure here is read on extracted wires, and each move is judged by the timer at
# both corners before it stays. Hold at the link state's port registers needs their clock earlier at
# FF than at SS, which a swap on the clock path cannot give (it changes SS more than FF), so those
# registers and their input buffers only get slower thresholds here.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
source [file join [file dirname [info script]] top_trim.tcl]

# The swap procedures of the first two rounds are taken from top_vt.tcl without running its stage: its
# procedure definitions and its threshold maps only.
proc vt3_source_procs {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  set taken 0
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    if {[string match "proc *" $trimmed] || [string match "set ::eco_*" $trimmed]} {
      uplevel #0 $command
      incr taken
    }
    set command ""
  }
  if {$taken < 6} {
    error "vt3: only $taken procedures taken from $file"
  }
}
vt3_source_procs [file join [file dirname [info script]] top_vt.tcl]

set source [expr {[info exists ::env(TOP_VT_SOURCE)] ? $::env(TOP_VT_SOURCE) : "6_eco"}]
set stage [expr {[info exists ::env(TOP_VT_STAGE)] ? $::env(TOP_VT_STAGE) : "6_vt3"}]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/$source.odb
top_bank_margin
set block [ord::get_db_block]
rename_net_named_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_WORK)/$source.spef
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set report $::env(TOP_WORK)/reports/$stage.rpt
set out [open $report w]
puts $out "before the swaps, on the extracted wires of $source.odb"
close $out
proc vt3_figures {report} {
  foreach corner {slow fast} {
    set out [open $report a]
    puts $out "$corner corner, worst slack by path group (setup, then hold):"
    close $out
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1 >> $report
  }
  report_tns -digits 1 >> $report
  report_tns -min -digits 1 >> $report
  report_check_types -max_slew -violators >> $report
}
proc vt3_note {report text} {
  puts "vt3: $text"
  set out [open $report a]
  puts $out $text
  close $out
}
vt3_figures $report

# a pin's slack (ps) as the timer gives it: property slack_max or slack_min
proc vt3_slack {name property} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "vt3: no pin $name"
  }
  return [get_property $pin $property]
}

# the output pin name of an instance
proc vt3_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  error "vt3: [$inst getName] has no output"
}

# the next master one threshold step away (faster or slower), or "" at the end of the range
proc vt3_step {master direction} {
  lassign [trim_vt $master] stem vt
  if {$vt eq ""} {
    return ""
  }
  if {![dict exists $::trim_factor $direction $vt]} {
    return ""
  }
  set to [lindex [dict get $::trim_factor $direction $vt] 0]
  if {[[ord::get_db] findMaster $stem$to] eq "NULL"} {
    return ""
  }
  return $stem$to
}

# bank taps
# A bank's registers lie at its clock pin's arrival plus the view's path (late derate). The banks that
# lie more than offset + tolerance ps after the top's registers' mean at SS get faster thresholds on
# the balance cells of their tap's path, one step at a time, until the predicted gain covers the
# excess. The chain is eco_bank_chain's (flow/scripts/top_eco_lib.tcl) for each threshold of the
# balance cell, since the second round's re-aim left core_clk's chains mixed.
proc vt3_bank_chain {inst clock} {
  set cell $::balance_cell
  set stem [string range $cell 0 [expr {[string last _ $cell] - 1}]]
  set chain {}
  foreach vt {_R _L _SL} {
    set ::balance_cell $stem$vt
    lappend chain {*}[eco_bank_chain $inst $clock]
  }
  set ::balance_cell $cell
  return $chain
}

proc vt3_reaim_banks {clock bank_view offset tolerance} {
  set insertion [expr {[balance_bank_insertion $bank_view $clock] * $::eco_late_derate}]
  lassign [eco_group_means $clock] keys slow fast sizes
  set total 0
  set sum 0.0
  foreach s $slow n $sizes {
    incr total $n
    set sum [expr {$sum + $n * $s}]
  }
  set target [expr {$sum / $total + $offset}]
  set swaps 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match mgr_bank* [[$inst getMaster] getName]]} continue
    set arrival [dict get [eco_corner_arrivals [$inst getName]/$clock] slow]
    set excess [expr {$arrival + $insertion - $target}]
    set chain [vt3_bank_chain $inst $clock]
    set gained 0.0
    set count 0
    if {$excess > $tolerance} {
      set delays {}
      foreach cell $chain {
        dict set delays [$cell getName] [lindex [trim_cell_delay [$cell getName]] 0]
      }
      foreach pass {1 2} {
        foreach cell $chain {
          if {$excess - $gained <= $tolerance} break
          lassign [trim_vt [[$cell getMaster] getName]] stem vt
          if {![dict exists $::trim_factor faster $vt]} continue
          lassign [dict get $::trim_factor faster $vt] to factor_slow
          set delay [dict get $delays [$cell getName]]
          set gain [expr {$delay * (1.0 - $factor_slow)}]
          if {$excess - $gained - $gain < -$tolerance} continue
          $cell swapMaster [[ord::get_db] findMaster $stem$to]
          dict set delays [$cell getName] [expr {$delay * $factor_slow}]
          set gained [expr {$gained + $gain}]
          incr count
        }
      }
    }
    incr swaps $count
    puts [format "vt3: %s %s registers at %.1f ps at SS against %.1f ps (%+.1f): %d swaps on %d chain cells, %.1f ps predicted" \
      $clock [$inst getName] [expr {$arrival + $insertion}] $target $excess $count [llength $chain] $gained]
  }
  return $swaps
}

# After a reroute the clock wires have moved (the ninth pass's full reroute put the ring port's input
# registers 126 ps after the inputs' reference at FF), so with TOP_VT_SKEW=1 the leaf groups are first
# trimmed towards the registers' mean, as in the second round (skew_trim, flow/scripts/top_skew.tcl),
# and the endpoint-driven clock swaps end the round.
set skew [expr {[info exists ::env(TOP_VT_SKEW)] ? $::env(TOP_VT_SKEW) : 0}]
if {$skew} {
  source [file join [file dirname [info script]] top_skew.tcl]
  foreach clock {core_clk ring_clk} {
    set count [skew_trim $clock 6 20 300]
    lassign [eco_group_means $clock] keys slow fast sizes
    vt3_note $report "clock trim: $count swaps; [eco_spread_report $clock {after the trim} $slow $fast $sizes]"
  }
}

set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
# ring_clk's banks lay 6 to 40 ps after the top's ring registers in the eighth pass's flat check; in
# the ninth pass the same swaps (banks 0, 1, 4, 5; 10 swaps) took the clock-level pair to 34.5 ps.
set ring_swaps [vt3_reaim_banks ring_clk $bank_slow_view 15.0 3.0]
vt3_note $report "ring_clk bank taps: $ring_swaps threshold swaps"
sta::worst_slack_cmd max
dict for {pin arrivals} [balance_bank_groups ring_clk] {
  vt3_note $report [format "ring_clk bank tap %s: pin %.1f ps at SS after the swaps" $pin [lindex $arrivals 0]]
}
# core_clk's banks: the tenth pass's full reroute left banks 0, 1, 4 and 5 12 to 22 ps after the top's
# registers at SS and banks 2, 3, 6 and 7 23 to 28 ps before them, and the clock-level check failed at
# 65.3 ps. A probe of its final database took the late four to within 2.5 ps of the mean with 15
# swaps, and the worst hold through their outputs from 17.4 to 11.5 ps (bank 1) in the session. The
# early four would need a slower cell than the balance cell's _R, which a threshold cannot give.
sta::worst_slack_cmd max
set core_swaps [vt3_reaim_banks core_clk $bank_slow_view 0.0 3.0]
vt3_note $report "core_clk bank taps: $core_swaps threshold swaps"
sta::worst_slack_cmd max
dict for {pin arrivals} [balance_bank_groups core_clk] {
  vt3_note $report [format "core_clk bank tap %s: pin %.1f ps at SS after the swaps" $pin [lindex $arrivals 0]]
}

# the session against sign-off at the input ports
# Sign-off times each corner in a session of its own and takes, as the input ports' reference, the
# register nearest that corner's clock mean; this session, with both corners, takes one register for
# both. The difference at each corner is set on the clock pins of the registers whose worst path starts
# at an input, so that their setup and hold read here as at sign-off.
proc vt3_reference_offset {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set best ""
  set best_off inf
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set off [expr {abs([dict get $rising $name $corner] - $mean)}]
    if {$off < $best_off} {
      set best_off $off
      set best $pin
    }
  }
  set chosen ""
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set chosen $::clock_arrival::chosen($key)
  }
  if {$best eq "" || $chosen eq ""} {
    error "vt3: no reference register found for $clock"
  }
  set at_best [dict get [::clock_arrival::at_vertex [lindex [$best vertices] 0] rise 1] $name $corner]
  set at_chosen [dict get [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1] $name $corner]
  puts [format "vt3: %s reference at %s: this session's %s at %.1f ps, one corner's %s at %.1f ps" $clock $corner \
    [sta::get_full_name $chosen] [expr {$at_chosen * 1e12}] [sta::get_full_name $best] [expr {$at_best * 1e12}]]
  return [expr {($at_chosen - $at_best) * 1e12}]
}

# clock pins of the registers whose worst path of the given type ends there and starts at an input
# port, by the clock of the port's delay: dict clock -> list of pins. The path objects are let go before
# any other timer query.
proc vt3_port_registers {type} {
  set property [expr {$type eq "min" ? "slack_min" : "slack_max"}]
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $clock_ports || [get_full_name $port] eq "scan_en" ? [continue] : $port}
  }]
  set ends {}
  foreach path_end [find_timing_paths -path_delay $type -from $inputs -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} continue
    lappend ends [list [sta::get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}] \
      [get_full_name $clock]]
  }
  set found {}
  foreach item $ends {
    lassign $item name slack clock
    set end [sta::find_pin $name]
    if {$end eq "NULL" || $end eq "" || [$end is_top_level_port]} continue
    if {$slack > [get_property $end $property] + 0.05} continue
    set inst [$end instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    set clock_pin [sta::find_pin "[sta::get_full_name $inst]/CLK"]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    dict set found $clock [sta::get_full_name $clock_pin] $clock_pin
  }
  return [dict map {clock pins} $found {dict values $pins}]
}

set base_setup 28.0
set base_hold 10.0
set hold_registers [vt3_port_registers min]
set setup_registers [vt3_port_registers max]
# A reference read later here makes the data later here: hold reads better and setup worse than at
# sign-off by the offset. Paths to output ports keep this session's reference.
set counts {}
foreach clock {core_clk ring_clk} {
  set offset_fast [vt3_reference_offset $clock fast]
  set offset_slow [vt3_reference_offset $clock slow]
  set hold_pins [expr {[dict exists $hold_registers $clock] ? [dict get $hold_registers $clock] : {}}]
  set setup_pins [expr {[dict exists $setup_registers $clock] ? [dict get $setup_registers $clock] : {}}]
  foreach pin $hold_pins {
    set_clock_uncertainty -hold [expr {$base_hold + $offset_fast}] $pin
  }
  foreach pin $setup_pins {
    set_clock_uncertainty -setup [expr {$base_setup - $offset_slow}] $pin
  }
  lappend counts [format "%s inputs: reference offset %+.1f ps at FF, %+.1f ps at SS, %d registers (hold), %d (setup)" \
    $clock $offset_fast $offset_slow [llength $hold_pins] [llength $setup_pins]]
}
# The flat check read hold from the banks' outputs into the response crossbar up to 5.4 ps below this
# session in the eighth pass: the registers those outputs reach take 8 ps more hold requirement.
set bank_extra 8.0
set bank_outputs {}
foreach inst [$block getInsts] {
  if {[string match mgr_bank* [[$inst getMaster] getName]]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "output"} {
        lappend bank_outputs $pin
      }
    }
  }
}
set bank_ends {}
foreach path_end [find_timing_paths -path_delay min -through $bank_outputs -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max [expr {$bank_extra + 5.0}]] {
  lappend bank_ends [sta::get_full_name [[$path_end path] pin]]
}
set bank_registers {}
foreach name $bank_ends {
  set end [sta::find_pin $name]
  if {$end eq "NULL" || $end eq "" || [$end is_top_level_port]} continue
  set clock_pin [sta::find_pin "[sta::get_full_name [$end instance]]/CLK"]
  if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
  dict set bank_registers [sta::get_full_name $clock_pin] $clock_pin
}
foreach pin [dict values $bank_registers] {
  set_clock_uncertainty -hold [expr {$base_hold + $bank_extra}] $pin
}
vt3_note $report [format "session against sign-off: %s; %d registers behind bank outputs take %+.1f ps hold" \
  [join $counts "; "] [dict size $bank_registers] $bank_extra]
vt3_figures $report

# setup
# The data cells of each failing path go one step faster where their hold keeps hold_keep ps (the
# first two rounds' procedure). Then the register that launches a failing path goes one step faster
# where every path from it keeps 5 ps of hold after the swap and the worst setup slack does not fall.
set setup_margin 3.0
set hold_keep 15.0
set setup_swaps [eco_vt_setup 4 $setup_margin $hold_keep]
proc vt3_launch_swaps {margin hold_keep} {
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set start [get_property $path_end startpoint]
    if {$start ne "NULL" && $start ne "" && ![$start is_top_level_port]} {
      dict set starts [[sta::sta_to_db_inst [$start instance]] getName] 1
    }
  }
  set kept 0
  foreach name [dict keys $starts] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} continue
    set output [vt3_output $inst]
    set faster [vt3_step $master faster]
    if {$faster eq ""} {
      puts "vt3: launch register $name ($master) has no faster threshold"
      continue
    }
    set before [sta::worst_slack_cmd max]
    set hold_before [vt3_slack $output slack_min]
    $inst swapMaster [[ord::get_db] findMaster $faster]
    set hold_after [vt3_slack $output slack_min]
    if {$hold_after < $hold_keep || [sta::worst_slack_cmd max] < $before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts [format "vt3: launch register %s to %s taken back (hold at its output %.1f -> %.1f ps)" $name $faster $hold_before $hold_after]
      continue
    }
    incr kept
    puts [format "vt3: launch register %s to %s, worst setup %.1f ps" $name $faster [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
  return $kept
}
# The swap is read by the timer after it is made, so its hold bound is the hold margin's and 3 ps.
set launch_swaps [vt3_launch_swaps $setup_margin 5.0]
vt3_note $report "setup: $setup_swaps data cells and $launch_swaps launch registers one threshold faster"

# slew
# A driver over the limit at SS goes one step faster where its output keeps hold_keep ps of hold.
proc vt3_slew_swaps {report hold_keep} {
  set file [file join $::env(TOP_WORK) reports vt3_slew.txt]
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set drivers {}
  foreach line $lines {
    if {[regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "vt3: slew report names $inst_name, which the block lacks"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm isInputSignal]} {
        set inst [[[$iterm getNet] getFirstOutput] getInst]
      }
      dict set drivers [$inst getName] $inst
    } elseif {[regexp {VIOLATED} $line]} {
      error "vt3: slew report line not read: $line"
    }
  }
  set swaps 0
  foreach inst [dict values $drivers] {
    set master [[$inst getMaster] getName]
    set faster [vt3_step $master faster]
    set output [vt3_output $inst]
    if {$faster eq "" || [vt3_slack $output slack_min] < $hold_keep} {
      vt3_note $report "slew: driver [$inst getName] ($master) left"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    incr swaps
    vt3_note $report "slew: driver [$inst getName] $master to $faster"
  }
  return $swaps
}
set slew_swaps [vt3_slew_swaps $report $hold_keep]
set slew_swaps2 [vt3_slew_swaps $report $hold_keep]
vt3_note $report "slew: [expr {$slew_swaps + $slew_swaps2}] drivers one threshold faster in two rounds"

# hold
# The data cells of each failing path go one step slower where their setup keeps keep ps (the first two
# rounds' procedure, which stops at _L). Then, for the endpoints still failing, buffers and inverters on
# the path and the capturing register itself are offered the slow threshold (_R): a register of the
# slower threshold has a smaller hold requirement (SDFHx1: about 4 ps at FF). Each such swap stays only
# if the endpoint's hold rises and both the endpoint and the swapped cell's output keep keep ps of setup.
set hold_margin 2.0
set keep 20.0
set hold_swaps [eco_vt_hold 3 $hold_margin $keep]
proc vt3_hold_swaps {margin keep} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set end [[$path_end path] pin]
    if {[$end is_top_level_port]} continue
    set cells {}
    foreach inst [eco_path_cells $path_end] {
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
      }
    }
    lappend cells [[sta::sta_to_db_inst [$end instance]] getName]
    lappend ends [list [sta::get_full_name $end] $cells]
  }
  set kept 0
  foreach item $ends {
    lassign $item end cells
    foreach name $cells {
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      lassign [trim_vt $master] stem vt
      if {$vt eq "" || $vt eq "_R"} continue
      set slower ${stem}_R
      if {[[ord::get_db] findMaster $slower] eq "NULL"} continue
      set hold [vt3_slack $end slack_min]
      if {$hold >= $margin} break
      $inst swapMaster [[ord::get_db] findMaster $slower]
      if {[vt3_slack $end slack_min] <= $hold || [vt3_slack $end slack_max] < $keep
          || [vt3_slack [vt3_output $inst] slack_max] < $keep} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      incr kept
    }
  }
  return $kept
}
set hold_swaps2 [vt3_hold_swaps $hold_margin $keep]
vt3_note $report "hold: $hold_swaps data cells one threshold slower; $hold_swaps2 buffers, inverters and registers to _R"

if {$skew} {
  skew_run $report
}
vt3_note $report "after the swaps"
vt3_figures $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
save_top $stage
