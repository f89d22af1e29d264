# Last hold and slew repair on the routed top, on its own extracted wires (6_vt.spef), routing only the
# nets that it touches.
#
# The repair stage (top_eco.tcl) chooses its hold buffers before the balance's chains are routed, and
# the reroute moves the clock: in the sixth pass of the build its hold repair read -4.7 ps and sign-off
# then read -19.9 ps at FF (the link state's input registers) and -14.5 ps at SS. Here the figures are
# the rerouted database's own, so the few endpoints left get buffers where they stand. Only the new
# cells move while they are legalized, and only their nets lose their wires.
source [file join [file dirname [info script]] top_load.tcl]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/6_vt.odb
set block [ord::get_db_block]
rename_net_named_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_WORK)/6_vt.spef
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2

set report $::env(TOP_WORK)/reports/6_fix.rpt
set out [open $report w]
puts $out "before the repair, on the extracted wires of 6_vt.odb"
close $out
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set masters {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# The guides of the routed database are the incremental global route's start.
global_route -start_incremental
# Slew: the drivers that the extraction shows over the limit are sized or buffered; hold: buffers at
# the failing endpoints, with a margin for the change that routing their short nets makes.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 6

# only the new and resized cells move while they are legalized
set locked {}
set changed {}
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

# nets whose pins changed, and the nets of every new, resized or moved cell, lose their wires and are
# routed again
set moved {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set moved [$net getName] 1
    }
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]
      && ![dict exists $moved $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts [format "fix: %d cells new or resized, %d nets to route again" [llength $changed] $touched]
global_connect
global_route -end_incremental -congestion_report_file $::env(TOP_WORK)/reports/6_fix_congestion.rpt
# An earlier repair that routed only its own nets stopped on a pin without an access point (DRT-1231)
# on a net that it had not touched. Should that happen here, every signal net loses its wires and is
# routed again, as in the repair stage; the log names the error.
if {[catch {detailed_route -output_drc $::env(TOP_WORK)/reports/6_fix_drc.rpt -verbose 1} message]} {
  puts "fix: the incremental detailed route stopped: $message; every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  pin_access
  global_route -verbose -congestion_report_file $::env(TOP_WORK)/reports/6_fix_congestion.rpt
  detailed_route -output_drc $::env(TOP_WORK)/reports/6_fix_drc.rpt -verbose 1
}
check_antennas -report_file $::env(TOP_WORK)/reports/6_fix_antennas.rpt
save_top 6_fix
