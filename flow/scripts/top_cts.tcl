source [file join [file dirname [info script]] top_load.tcl]
source [file join [file dirname [info script]] top_balance.tcl]
load_top $::env(TOP_WORK)/4_place.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# clock gates beside their registers
# A gate that clocks many registers sits above a subtree of its own, so it is clocked one or two tree
# levels before them while its enable is launched at their level: the descriptor buffers' head gates
# (97 registers) missed setup by 54 ps at SS with 244 ps less than a cycle for their enables. A gate with
# a tight enable is cloned, one clone for each group of at most gate_group registers, placed among them.
set gate_group 24
set gate_enable_slack 300
estimate_parasitics -placement
set gate_clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
  if {[llength $sinks] <= $gate_group || $enable_slack > $gate_enable_slack} continue
  set count [expr {int(ceil([llength $sinks] / double($gate_group)))}]
  set located [lsort -integer -index 0 [lmap iterm $sinks {concat [[$iterm getInst] getLocation] $iterm}]]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $located [expr {$part * [llength $located] / $count}] \
      [expr {($part + 1) * [llength $located] / $count - 1}]]
    if {$part == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$part]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$gated_net getName]_clone$part]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr gate_clones
    }
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    $clone setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $clone setPlacementStatus PLACED
  }
  puts [format "clock gates: %s (%d registers, enable slack %.1f ps) split in %d" [$gate getName] \
    [llength $sinks] $enable_slack $count]
}
puts "clock gates: $gate_clones clones"

# clock input buffers
# A clock port is driven by the SDC's driving cell (BUFx4), and the wire from the north edge's pin to the
# tree's root and the banks' trunk is long: sign-off read 403.6 ps of slew at SS on the first buffer that
# the tree's wire repair put on core_clk's input wire (runs/top_route.rst). A BUFx12 beside each clock pin
# takes the port's load; the tree and the banks' trunk are built below it.
foreach clock {core_clk ring_clk} {
  set port_net [$block findNet $clock]
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set input [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] input_$clock]
  set input_net [odb::dbNet_create $block ${clock}_input]
  $input_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $input_net
  }
  [$input findITerm A] connect $port_net
  [$input findITerm Y] connect $input_net
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$input getMaster] getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$input getMaster] getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $input setLocation $x $y
  $input setPlacementStatus PLACED
  puts [format "clock input: %s buffered at %.1f %.1f um" $clock [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
detailed_placement -max_displacement {2000 400}

# tree for the top's registers
# The banks' clock pins are taken off the clock nets first: the tree builder puts macros on one tree with
# the clock gates and clocked the banks 400 ps before the top's registers. They get a trunk of their own
# below. It finds no layout for the dummy load it picks (CTS-0118), so it places none.
foreach inst [$block getInsts] {
  if {[string match mgr_bank* [[$inst getMaster] getName]]} {
    foreach pin {core_clk ring_clk} {
      [$inst findITerm $pin] disconnect
    }
  }
}
repair_clock_inverters
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -dont_use_dummy_load -repair_clock_nets
estimate_parasitics -placement
balance_slow_leaves 40 40
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# balance
# The SDC is read again once the tree is built, so that the port delays count from the registers' mean
# clock arrival. Clock gates first, then leaf drivers, are delayed to the latest group's arrival at SS;
# then each bank's pin is delayed so that its registers meet the top's (flow/scripts/top_balance.tcl).
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set bank_slow_view [lindex $::env(TOP_SLOW_LIBS) end]
foreach clock {core_clk ring_clk} {
  estimate_parasitics -placement
  set groups [balance_groups $clock]
  balance_report "$clock after the tree builder" $groups
  set target [balance_target $groups]

  # The banks' trunk comes first, since the top's registers must wait for it when it is late.
  set insertion [balance_bank_insertion $bank_slow_view $clock]
  balance_bank_trunk $clock $clock
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  set bank_groups [balance_bank_groups $clock]
  balance_report "$clock bank pins on the trunk" $bank_groups
  set latest_bank [tcl::mathfunc::max {*}[concat {*}[dict values $bank_groups]]]

  # The trunk loads the clock's port net and the legalizer has moved cells since, so the registers'
  # arrivals are measured again before the target is set.
  set groups [balance_groups $clock]
  balance_report "$clock registers beside the trunk" $groups
  set target [expr {max([balance_target $groups], $latest_bank + $insertion + 5)}]
  puts [format "balance: %s registers aimed at %.1f ps, banks at %.1f ps (%.1f ps of insertion in the bank)" \
    $clock $target [expr {$target - $insertion}] $insertion]

  balance_to_target [list balance_groups $clock gate] $target
  balance_to_target [list balance_groups $clock] $target
  balance_to_target [list balance_bank_groups $clock] [expr {$target - $insertion}] 5
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  balance_report "$clock balanced" [balance_groups $clock]
  balance_report "$clock bank pins" [balance_bank_groups $clock]
}
puts "balance: $::balance_count delay buffers"
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
top_bank_margin

foreach clock {core_clk ring_clk} {
  foreach iterm [concat [[$block findNet $clock] getITerms] [[$block findNet ${clock}_input] getITerms]] {
    lassign [[$iterm getInst] getLocation] x y
    puts [format "clock tree: %s drives %s at %.1f %.1f um" $clock [[$iterm getInst] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# chains
# scan_en is left free, so the shift paths get hold repair with the rest.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_stitch.tcl]

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
# Setup repair is bounded to the worst path of each endpoint and leaves out the critical-cell threshold
# swap, which took over 20 minutes in its first phase without a result on this database.
repair_timing -setup -skip_last_gasp -skip_crit_vt_swap -repair_tns 0
repair_timing -hold -hold_margin 10
detailed_placement -max_displacement {2000 400}
check_placement -verbose

# tree timing in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_top 5_cts
set report $::env(TOP_WORK)/reports/5_cts.rpt
foreach clock {core_clk ring_clk} {
  set out [open $report a]
  puts $out [format "%s register arrival at SS: mean %.1f ps" $clock [balance_report $clock [balance_groups $clock]]]
  close $out
}
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded -digits 1 >> $report

global_connect
save_top 5_cts
