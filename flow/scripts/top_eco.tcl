source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
source [file join [file dirname [info script]] top_eco_lib.tcl]
# The first round (6_eco) reads the routed database and balances the clock on it. The second round
# (6_eco2: TOP_ECO_SOURCE=6_vt, TOP_ECO_STAGE=6_eco2, TOP_ECO_BALANCE=0) reads the first round's final
# database after its threshold swaps and leaves the clock tree as it stands: the first round's reroute
# moved the clock while its repair could not see it (its hold repair aimed at 12 ps of margin, and
# sign-off then read -15.9 ps at SS), so the second round repairs what is left on wires that are now
# close to final, and moves no clock cell.
set source [expr {[info exists ::env(TOP_ECO_SOURCE)] ? $::env(TOP_ECO_SOURCE) : "6_route"}]
set stage [expr {[info exists ::env(TOP_ECO_STAGE)] ? $::env(TOP_ECO_STAGE) : "6_eco"}]
set balance [expr {[info exists ::env(TOP_ECO_BALANCE)] ? $::env(TOP_ECO_BALANCE) : 1}]
set ::clock_tree_built 1
load_top $::env(TOP_WORK)/$source.odb
top_bank_margin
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

# repair on extracted wires
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_before.rpt
report_worst_slack -min -digits 1 >> $reports/${stage}_before.rpt
report_worst_slack -max -digits 1 >> $reports/${stage}_before.rpt

# clock balance on extracted arrivals at both corners (flow/scripts/top_eco_lib.tcl)
if {$balance} {
  set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
  set chain_delays [eco_chain_delays]
  set ::balance_prefix balance_route
  foreach clock {core_clk ring_clk} {
    eco_balance $clock $bank_slow_view $chain_delays
  }
  puts "balance: $::balance_count delay buffers after the route"
} else {
  # second round: core_clk's banks are moved onto the top registers' mean (top_eco_lib.tcl). ring_clk
  # passed the level check in the seventh pass (34.1 ps) and is left as it stands.
  set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
  set chain_delays [eco_chain_delays]
  eco_reaim_banks core_clk $bank_slow_view $chain_delays
}

# clock repeaters on long register-tree branches, after the balance
# The eleventh pass's link_state registers, whose inputs missed setup by 18.1 ps at sign-off, hang
# below a branch of 40.8 ps of wire at FF on the route's wires; branches are taken from 40 ps.
set added $reports/${stage}_added.rpt
close [open $added w]
if {$balance} {
  eco_clock_repeaters $added 40.0
}

# The hold margin covers the change that the reroute below makes to the extracted figures: with 5 ps,
# 27 link_state inputs missed by up to 5.5 ps at sign-off.
# Setup is repaired at every endpoint here: the stages before repair only the worst endpoint
# (-repair_tns 0), and the global route stage left 662 endpoints failing by up to 34.9 ps on its
# estimate. The critical-cell threshold swap stays out, as in those stages. Only sizing, threshold and
# pin swaps are allowed: a net that a buffer or a clone creates has no extracted wire, and in the build
# of 8a3cf3e a gate clone placed so (clone33812, AND5x1, 327 ps of slew on 21 fF) gave the worst setup
# path after the reroute, -89.7 ps.
# Long nets are buffered ahead of repair_design, on the pins that the extraction shows over the limit:
# repair_design reads each net that it edits without wires, and in the build of 8a3cf3e it left no
# violation that it could see while 44 pins read over the limit after the reroute.
# The reroute lengthened some long nets: five pins under the limit on the route's wires read up to
# 374 ps after it (wire27333/A, eleventh pass). Nets are therefore split from 280 ps here.
set_max_transition 280 [current_design]
eco_split_long_nets $reports/${stage}_slew.rpt BUFx6f_ASAP7_75t_L
set_max_transition 320 [current_design]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -skip_crit_vt_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 12
eco_scan_hold_buffers $added 30 BUFx2_ASAP7_75t_R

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

# Every signal net is routed again from the kept guides. With only the new cells' nets rerouted, the
# router stopped in its third pass with DRT-1231 on a flop's D pin that the repair had not touched.
# With the nets of the new and resized cells and of every cell within 1 um across and one row above or
# below them (4,622 nets), it stopped the same way in its third pass, on a scan flop's SI pin, after
# 60 minutes (ec79905, runs/top_route.rst), which is as long as the whole reroute.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict set nets [$net getName] $net
    }
  }
}
puts [format "eco: %d cells new or resized, %d nets to route again" [llength $changed] [dict size $nets]]
global_connect
# Every net is routed again, so the global route is taken afresh, with the route stage's settings. The
# incremental global route of the first runs of this stage's two-corner balance (3,436 delay cells and
# 227 to 817 slew buffers among about 7,000 new or resized cells) was still in its maze passes after
# 43 and 9 minutes, where the route stage's full global route takes under 5.
pin_access
global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
check_antennas -report_file $reports/${stage}_antennas.rpt
save_top $stage
