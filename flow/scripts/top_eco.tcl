source [file join [file dirname [info script]] top_load.tcl]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/6_route.odb
set block [ord::get_db_block]
rename_net_named_cells
set reports $::env(TOP_WORK)/reports
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_WORK)/6_route.spef
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
global_route -start_incremental

# repair on extracted wires
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -violators > $reports/6_eco_before.rpt
report_worst_slack -min -digits 1 >> $reports/6_eco_before.rpt
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5

# Only new and resized cells may move: the rest are locked while they are legalized, so that the router
# has only their nets to redo.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the nets whose pins changed or moved are routed again, with those of their neighbours: with the
# new cells' nets alone, the router stopped in its third pass with DRT-1231 on a flop's D pin that the
# repair had not touched. The neighbours are the cells within 1 um across and one
# row above or below a new or resized cell. Should the router still stop, every signal net is routed
# again from the kept guides, which took 66 minutes on main's top; TOP_ECO_REROUTE=all asks for that
# from the start.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
proc signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}
set dbu [$block getDbUnitsPerMicron]
set halo_x [expr {round(1.0 * $dbu)}]
set halo_y [expr {round(0.27 * $dbu)}]
set bin [expr {10 * $dbu}]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set bx [expr {[$box xMin] / $bin}]} {!$near && $bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {!$near && $by <= [$box yMax] / $bin} {incr by} {
      if {![dict exists $boxes $bx,$by]} {
        continue
      }
      foreach b [dict get $boxes $bx,$by] {
        lassign $b x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[signal_net $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
set all {}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    lappend all $net
  }
}
set reroute [expr {[info exists ::env(TOP_ECO_REROUTE)] ? $::env(TOP_ECO_REROUTE) : "touched"}]
if {$reroute eq "all"} {
  set count [destroy_wires $all]
} else {
  set count [destroy_wires [dict values $touched]]
}
puts [format "eco: %d cells new or resized, %d nets touched, %d wires removed (%s)" \
  [llength $changed] [dict size $touched] $count $reroute]
global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

if {[catch {detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1} message]} {
  if {$reroute eq "all"} {
    error $message
  }
  puts "eco: the router stopped ($message); every signal net is routed again"
  set count [destroy_wires $all]
  puts [format "eco: %d wires removed (all)" $count]
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/6_eco_antennas.rpt
save_top 6_eco
