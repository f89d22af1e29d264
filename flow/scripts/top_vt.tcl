# Threshold swaps on the repaired top, on its own extracted wires.
#
# The repair stage (top_eco.tcl) reads the nets that it edits without wires and then routes every net
# again, so its last figures are an estimate. Here the rerouted database is extracted afresh
# (top_extract.tcl, 6_eco.spef), and the setup and hold misses left are mended by threshold swaps
# alone, which move no cell and no wire: setup by faster cells along each failing path where hold keeps
# hold_keep_ps of slack, hold by slower cells along each failing path where setup keeps keep_ps. Both
# modes are timed at once, as in the repair stage.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
source [file join [file dirname [info script]] top_trim.tcl]
# threshold swaps
# Cells of ASAP7 come in three thresholds with one layout (_SL fastest, then _L, then _R), so a swap
# changes no placement or wire: the routed database stays routed and its extraction stays valid.
# The platform's FF Liberty of the RVT gates is of another release than the SS one, and some of its
# cells have arcs that the SS cells lack (STA-1111 as the libraries are read). As a precaution, hold
# swaps stop at _L and those cells (XOR, XNOR, half adder) are never swapped. The first trial sessions
# of these procedures, which swapped cells while still holding the timer's path objects, ended in the
# timer (an assertion, then a segmentation fault); each round now gathers its cells before it swaps.
set ::eco_faster {_R _L _L _SL}
set ::eco_slower {_SL _L}

proc eco_swap_master {inst map} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(XOR|XNOR|HA)} $master]} {
    return 0
  }
  foreach {from to} $map {
    if {[regexp "^(.*_ASAP7_75t)${from}\$" $master -> stem]} {
      set new [[ord::get_db] findMaster ${stem}${to}]
      if {$new eq "NULL"} {
        return 0
      }
      $inst swapMaster $new
      return 1
    }
  }
  return 0
}

# combinational cells along a path's data part (no register, clock gate, bank or clock tree cell)
proc eco_path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [[$inst getMaster] getName]
    if {[string match mgr_bank* $master] || [string match ICG* $master] || [string match SDF* $master] \
        || [string match DFF* $master] || [string match DLL* $master]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    dict set cells [$inst getName] $inst
  }
  return [dict values $cells]
}

# slack (ps) of a cell's output pin: slack_max or slack_min
proc eco_output_slack {inst property} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq ""} {
    return -inf
  }
  set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return -inf
  }
  return [get_property $pin $property]
}

# Setup by faster thresholds on the cells of each failing path whose hold slack stays above hold_keep
# ps, one step a round. In a trial on the build of 8a3cf3e, swaps without that bound took hold from
# -14.8 to -23.6 ps.
proc eco_vt_setup {rounds margin hold_keep} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set count [llength $ends]
    if {$count == 0} break
    set cells {}
    foreach path_end $ends {
      foreach inst [eco_path_cells $path_end] {
        dict set cells [$inst getName] $inst
      }
    }
    unset ends
    set chosen {}
    foreach inst [dict values $cells] {
      if {[eco_output_slack $inst slack_min] >= $hold_keep} {
        lappend chosen $inst
      }
    }
    set changed 0
    foreach inst $chosen {
      incr changed [eco_swap_master $inst $::eco_faster]
    }
    incr swapped $changed
    puts [format "eco: setup round %d, %d endpoints under %.1f ps, %d swaps so far, worst %.1f ps" $round \
      $count $margin $swapped [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$changed == 0} break
  }
  return $swapped
}

# Hold by slower thresholds on the cells of each failing path whose setup slack (read before the
# round's swaps) stays above keep ps.
proc eco_vt_hold {rounds margin keep} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack]
    set count [llength $ends]
    if {$count == 0} break
    set cells {}
    foreach path_end $ends {
      foreach inst [eco_path_cells $path_end] {
        dict set cells [$inst getName] $inst
      }
    }
    unset ends
    set chosen {}
    foreach inst [dict values $cells] {
      if {[eco_output_slack $inst slack_max] >= $keep} {
        lappend chosen $inst
      }
    }
    set changed 0
    foreach inst $chosen {
      incr changed [eco_swap_master $inst $::eco_slower]
    }
    incr swapped $changed
    puts [format "eco: hold round %d, %d endpoints under %.1f ps, %d swaps so far, worst %.1f ps" $round \
      $count $margin $swapped [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$changed == 0} break
  }
  return $swapped
}

# The first round reads 6_eco and writes 6_vt. The second (TOP_VT_SOURCE=6_eco2, TOP_VT_STAGE=6_vt2,
# TOP_VT_SKEW=1) reads the second repair's database and ends with the endpoint-driven clock swaps of
# flow/scripts/top_skew.tcl.
set source [expr {[info exists ::env(TOP_VT_SOURCE)] ? $::env(TOP_VT_SOURCE) : "6_eco"}]
set stage [expr {[info exists ::env(TOP_VT_STAGE)] ? $::env(TOP_VT_STAGE) : "6_vt"}]
set skew [expr {[info exists ::env(TOP_VT_SKEW)] ? $::env(TOP_VT_SKEW) : 0}]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/$source.odb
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
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

if {$skew} {
  source [file join [file dirname [info script]] top_skew.tcl]
}

# clock trim first (flow/scripts/top_trim.tcl), since the data paths' swaps below read its clock. On
# the sixth pass's final database a trial took core_clk's group means from 55.1 ps (SS) and 38.1 ps
# (FF) at most from the mean to 23.6 and 26.8 ps with 144 swaps, and ring_clk's from 42.0 and 27.5 ps
# to 19.4 and 19.2 ps with 7.
set out [open $report a]
foreach clock {core_clk ring_clk} {
  if {$skew} {
    set count [skew_trim $clock 6 20 300]
  } else {
    set count [trim_clock $clock 6 20 300]
  }
  lassign [eco_group_means $clock] keys slow fast sizes
  puts $out "clock trim: $count swaps; [eco_spread_report $clock {after the trim} $slow $fast $sizes]"
}
puts $out "after the clock trim"
close $out
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# setup_margin_ps and hold_margin_ps cover the few picoseconds between this session's figures and
# sign-off's, which extracts again and times each mode and corner in a session of its own.
set setup_margin_ps 5
set hold_margin_ps 3
set keep_ps 30
set hold_keep_ps 15
set setup_swaps [eco_vt_setup 4 $setup_margin_ps $hold_keep_ps]
set hold_swaps [eco_vt_hold 3 $hold_margin_ps $keep_ps]

set out [open $report a]
puts $out [format "after %d swaps to a faster threshold and %d to a slower one" $setup_swaps $hold_swaps]
close $out
if {$skew} {
  skew_run $report
}
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
save_top $stage
