# Clock repeaters (6_rep): a repeater on each branch of a register tree whose wire is most of its delay,
# on the second threshold round's database (6_vt2), and slew buffers on the long nets left over the limit.
#
# The link state's port registers are clocked through leaf buffers that one buffer drives over about
# 150 um of M4 and M5. On the extracted wires that net alone takes about 68 ps at both corners, so the
# registers lie some 40 ps after the registers' mean at FF while they sit near it at SS; their input
# paths have no setup and hold window left (hold -13.5 ps at FF with eight hold buffers, setup +16.5 ps
# at SS, eighth pass). Cells get faster at FF and wires do not, so the cure is less wire: a repeater
# midway on each such net takes a share of its delay at both corners, more at FF than the swap of any
# cell could. The data paths are then evened by threshold swaps on the new extraction (6_vt3,
# flow/scripts/top_vt3.tcl).
#
# The nets are chosen by eco_clock_repeaters (flow/scripts/top_eco_lib.tcl). On the eighth pass's
# database one net qualifies: clknet_5_26_0_core_clk_input_regs, 67.4 ps at FF and 67.8 ps at SS over
# 142 um to seven leaf buffers of the link state's port registers (the next, clknet_5_15_0, has 30 ps).
#
# The eighth pass's two slew pins that a threshold cannot mend (wire25868/A and wire25852/A at the far
# ends of long nets whose drivers are of the fastest threshold already) get buffers on their nets, with
# the long-net procedure of the repair rounds (eco_split_long_nets, flow/scripts/top_eco_lib.tcl).
#
# The new cells alone are legalised, and every signal net is routed again from a fresh global route.
# A route of the changed nets alone (global route -start_incremental / -end_incremental, their wires
# destroyed) stopped in the detailed router's second pass on a scan input that nothing had touched
# (DRT-1231, u_request_lane0.gen_slot[0].entry[49] SI has no access point), 40 minutes in, as in the
# ninth pass's third repair round; that router also took every net into its track assignment. The
# full route is the one that the repair rounds have completed. It moves the clock wires as well, so
# the threshold round that follows (6_vt3) trims the clock and reads the new extraction.
source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
set source 6_vt2
set stage 6_rep
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/$source.odb
set block [ord::get_db_block]
rename_net_named_cells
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

set report $::env(TOP_WORK)/reports/$stage.rpt
set out [open $report w]
puts $out "clock repeaters on $source.odb, timed on its extracted wires"
close $out
proc rep_note {report text} {
  puts "rep: $text"
  set out [open $report a]
  puts $out $text
  close $out
}

# the cells before the changes, by name
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set inserted [eco_clock_repeaters $report]
if {[llength $inserted] == 0} {
  error "rep: no clock net qualifies"
}
set touched {}

# slew buffers on the long nets over the limit at SS, on the extracted wires
set slew_buffers [eco_split_long_nets $::env(TOP_WORK)/reports/${stage}_slew.rpt BUFx6f_ASAP7_75t_L]
rep_note $report "slew: $slew_buffers buffers on long nets"

# The new cells alone are legalised: every other cell is locked while the legaliser runs.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  lappend inserted [$inst getName]
}
set inserted [lsort -unique $inserted]
foreach inst [$block getInsts] {
  if {[$inst getName] in $inserted} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $inserted {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  rep_note $report [format "%s legalised at (%.3f, %.3f) um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# route: every signal net loses its wire and is routed again
foreach name $inserted {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
rep_note $report "route: $destroyed wires destroyed, [llength $touched] nets on new cells"
global_connect
pin_access
global_route -verbose -congestion_report_file $::env(TOP_WORK)/reports/${stage}_congestion.rpt
detailed_route -output_drc $::env(TOP_WORK)/reports/${stage}_drc.rpt -verbose 1
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "rep: net $name has no wire after the route"
  }
}
check_antennas -report_file $::env(TOP_WORK)/reports/${stage}_antennas.rpt
rep_note $report "routed: [llength $touched] nets"
save_top $stage
