# Third repair round (6_eco3) on the second round's final database (6_vt2), with only the nets that it
# touches routed again.
#
# The eighth pass left, at sign-off: hold -13.5 ps at FF on the link_state inputs, setup -5.0 ps at SS,
# 5 slew pins; in its own checks, flat hold -8.9 ps (SS) and -9.3 ps (FF) from banks 2, 3, 6 and 7 into
# the response crossbar, and ring_clk's clock levels at 55.3 ps (banks 0 and 4 late). Each has a cause
# that a repair session on the extracted wires can see once the session is told what sign-off and the
# flat check see beyond it:
# - The link_state inputs' hold budget starts at the register nearest the clock's mean arrival. Sign-off
#   times each corner in a session of its own and takes the register nearest the FF mean; a session
#   with both corners takes the register nearest both means, which lay 8.6 ps away from it at FF in the
#   eighth pass. The FF offset between the two is measured here and added to the hold requirement of the
#   registers behind the inputs.
# - The bank views time a bank's outputs from its clock pin; the flat check reads the bank's own tree
#   and registers, and its hold into the response crossbar came out 12 to 14 ps below the view's at FF.
#   The registers that bank outputs reach take that as extra hold requirement here.
# - ring_clk's banks 0 and 4 sit about 40 ps after the top's ring registers at SS; their tap chains get
#   faster thresholds, which moves no cell and no wire.
# The extra requirements are clock uncertainties on the registers' clock pins in this session only; the
# written constraints are unchanged.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
source [file join [file dirname [info script]] top_trim.tcl]
set source [expr {[info exists ::env(TOP_ECO_SOURCE)] ? $::env(TOP_ECO_SOURCE) : "6_vt2"}]
set stage [expr {[info exists ::env(TOP_ECO_STAGE)] ? $::env(TOP_ECO_STAGE) : "6_eco3"}]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/$source.odb
set block [ord::get_db_block]
rename_net_named_cells
set reports $::env(TOP_WORK)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_WORK)/$source.spef
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

set report $reports/$stage.rpt
set out [open $report w]
puts $out "before the repair, on the extracted wires of $source.odb"
close $out
proc eco3_figures {report} {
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
eco3_figures $report

# ring_clk bank taps
# The chain cells on a bank tap's path, tap first: balance cells of any threshold that drive one load.
proc eco3_bank_chain {inst clock} {
  set chain {}
  set net [[$inst findITerm $clock] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match balance_* [$cell getName]] && [string match BUFx2_ASAP7_75t_* [[$cell getMaster] getName]]
        && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1} {
      lappend chain $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $chain
}

# Each bank whose registers (pin arrival plus the view's clock path with the late derate) lie more than
# tolerance ps after the top registers' mean plus offset at SS gets faster thresholds on its chain cells,
# one step at a time, until the predicted gain covers the excess. Returns the number of swaps.
proc eco3_reaim_swaps {clock bank_view offset tolerance} {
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
    set chain [eco3_bank_chain $inst $clock]
    set gained 0.0
    set count 0
    if {$excess > $tolerance} {
      # measured delays before any swap of this bank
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
    puts [format "eco3: %s %s registers at %.1f ps at SS against %.1f ps (%+.1f): %d swaps on %d chain cells, %.1f ps predicted" \
      $clock [$inst getName] [expr {$arrival + $insertion}] $target $excess $count [llength $chain] $gained]
  }
  return $swaps
}

set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
# ring_clk's top registers spread over 33 ps and its banks lie 6 to 40 ps after their mean (flat check of
# the eighth pass; this session reads banks 0 and 4 34 ps after it): the banks that lie more than
# 15 + 3 ps after it are taken towards the others.
set ring_swaps [eco3_reaim_swaps ring_clk $bank_slow_view 15.0 3.0]
lassign [eco_group_means ring_clk] keys slow fast sizes
set out [open $report a]
puts $out "ring_clk bank taps: $ring_swaps threshold swaps"
dict for {pin arrivals} [balance_bank_groups ring_clk] {
  puts $out [format "ring_clk bank tap %s: pin %.1f ps at SS after the swaps" $pin [lindex $arrivals 0]]
}
close $out

# hold requirements beyond this session
# the register that sign-off's FF session takes as the link_state inputs' reference, against this
# session's (flow: /opt/signoff/sdc.tcl's at_mean_arrival, one corner at a time)
proc eco3_reference_offset {clock corner} {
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
    error "eco3: no reference register found for $clock"
  }
  set at_best [dict get [::clock_arrival::at_vertex [lindex [$best vertices] 0] rise 1] $name $corner]
  set at_chosen [dict get [::clock_arrival::at_vertex [lindex [$chosen vertices] 0] rise 1] $name $corner]
  puts [format "eco3: %s reference at %s: this session's %s at %.1f ps, one corner's %s at %.1f ps" $clock $corner \
    [sta::get_full_name $chosen] [expr {$at_chosen * 1e12}] [sta::get_full_name $best] [expr {$at_best * 1e12}]]
  return [expr {($at_chosen - $at_best) * 1e12}]
}

# clock pins of the registers at the ends of hold paths from (-from) or through (-through) the given
# pins, with slack under limit
# With dominant set, only registers whose worst hold path is one of these are taken. The path objects
# are let go before any other timer query: a query while they were held ended in the timer (an
# assertion in its edge tables).
proc eco3_hold_registers {how pins limit {dominant 0}} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min $how $pins -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $limit] {
    lappend ends [list [sta::get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set found {}
  foreach item $ends {
    lassign $item name slack
    set end [sta::find_pin $name]
    if {$end eq "NULL" || $end eq "" || [$end is_top_level_port]} continue
    if {$dominant && $slack > [get_property $end slack_min] + 0.05} continue
    set inst [$end instance]
    set master [[sta::sta_to_db_inst $inst] getMaster]
    if {[$master isBlock]} continue
    set clock_pin [sta::find_pin "[sta::get_full_name $inst]/CLK"]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    dict set found [sta::get_full_name $clock_pin] $clock_pin
  }
  return [dict values $found]
}

set base_uncertainty 10.0
set hold_margin 5.0
# Sign-off's FF reference later than this session's makes this session optimistic at the inputs by the
# difference, and earlier, pessimistic by it (8.6 ps in the eighth pass): the difference and 4 ps of
# margin are added to the hold requirement of the registers whose worst hold path starts at an input,
# and to no other.
set reference_offset [eco3_reference_offset core_clk fast]
set input_extra [expr {$reference_offset + 4.0}]
set input_registers [eco3_hold_registers -from [get_ports -filter "direction == input" {link_state* req* credit_return*}] \
  [expr {max(0.0, $input_extra) + $hold_margin}] 1]
# Flat hold from the banks' outputs into the response crossbar read up to 5.4 ps below this session's
# at FF (entry[69] of buffer 3: -9.3 ps flat, -3.9 ps here) in the eighth pass: 8 ps more.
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
set bank_registers [eco3_hold_registers -through $bank_outputs [expr {$bank_extra + $hold_margin}]]
foreach pin $input_registers {
  set_clock_uncertainty -hold [expr {$base_uncertainty + $input_extra}] $pin
}
foreach pin $bank_registers {
  set_clock_uncertainty -hold [expr {$base_uncertainty + $bank_extra}] $pin
}
set out [open $report a]
puts $out [format "hold requirement: reference offset at FF %+.1f ps; %d registers behind inputs take %+.1f ps, %d registers behind bank outputs %+.1f ps" \
  $reference_offset [llength $input_registers] $input_extra [llength $bank_registers] $bank_extra]
close $out
eco3_figures $report
if {[info exists ::env(TOP_ECO3_DRY)]} {
  report_checks -path_delay min -scenes fast -to [get_cells [sta::get_full_name [[lindex $bank_registers 0] instance]]] -digits 1 >> $report
  report_checks -path_delay min -scenes fast -to [get_cells [sta::get_full_name [[lindex $input_registers 0] instance]]] -digits 1 >> $report
  exit
}

# repair on extracted wires, as in the second round (top_eco.tcl): long nets split ahead of
# repair_design, then sizing and threshold repair of setup, then hold.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
eco_split_long_nets $reports/${stage}_slew.rpt BUFx6f_ASAP7_75t_L
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the nets of every cell that is new, resized or moved lose their wires; threshold swaps keep theirs
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    lassign [dict get $masters $name] master location
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] eq $location && ([trim_vt $now] ne {} && [lindex [trim_vt $now] 0] eq [lindex [trim_vt $master] 0]
                                             || $now eq $master)} continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco3: %d cells new, resized or moved, %d nets, %d wires destroyed" $changed [dict size $nets] $destroyed]
set out [open $report a]
puts $out [format "repair: %d cells new, resized or moved; %d nets routed again" $changed [dict size $nets]]
close $out
global_connect
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
# The router reads the nets without wires as its work. If it stops on pin access (DRT-1231, seen on a
# net that a repair had not touched), every signal net is routed again from a fresh global route, as in
# the second round.
if {[catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]} {
  puts "eco3: detailed route stopped ($message); every signal net is routed again"
  set out [open $report a]
  puts $out "detailed route of the touched nets stopped ($message); every signal net routed again"
  close $out
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  pin_access
  global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/${stage}_antennas.rpt
save_top $stage
