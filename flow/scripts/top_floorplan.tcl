source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_SYNTH_ODB)
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# bank instances
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_bank* [$inst getName]]} {
    regexp {(\d+)} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  error "expected 8 bank instances, found [llength $banks]"
}
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# spine height
# Wires crossing the cut between columns 2 and 3: both request lanes, the copy
# buses of the six banks west of it, the ring hops 2-3 and 7-6, and about 16
# credit, reset and scan wires. A quarter of the M4 and M6 tracks is left to the
# spine's own cells and to the vertical drops into the bank pins, and the rest
# is filled to 40%.
set lookup_bits 0
set copy_bits 0
set ring_bits 0
foreach mterm [$bank_master getMTerms] {
  set name [$mterm getName]
  if {[string match lkp_* $name] && $name ne "lkp_credit"} {
    incr lookup_bits
  } elseif {[string match cpy_* $name] && $name ne "cpy_credit"} {
    incr copy_bits
  } elseif {[string match ring_in_* $name]} {
    incr ring_bits
  }
}
set crossing_wires [expr {2 * $lookup_bits + 6 * $copy_bits + 2 * $ring_bits + 16}]
set tracks_per_micron [expr {1 / 0.048 + 1 / 0.064}]
set row_height 0.27
set spine [snap [expr {$crossing_wires / (0.75 * 0.40 * $tracks_per_micron)}] $row_height]
puts "spine: $crossing_wires wires across the column 2/3 cut, height $spine um"

# outline
set site_width 0.054
set channel [snap 10.0 $site_width]
set west_strip [snap 20.0 $site_width]
set east_strip [snap 29.5 $site_width]
set north_strip [snap 16.0 $row_height]
set south_margin [snap 4.0 $row_height]

set die_width [expr {$west_strip + 4 * $bank_width + 3 * $channel + $east_strip}]
set die_height [expr {$south_margin + 2 * $bank_height + $spine + $north_strip}]
set die_width [snap $die_width $site_width]
set die_height [snap $die_height $row_height]
set margin [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "die: %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# banks
# Each row takes the orientation that the bank's pin order file gives it, which must
# turn the bank's pin edge to the spine.
source [file join [file dirname [info script]] pin_order.tcl]
set bank_pin_order [read_pin_order $::env(BANK_PIN_ORDER)]
set orientations {}
foreach {row spine_side} {north south south north} {
  if {![dict exists $bank_pin_order facing $row]} {
    error "$::env(BANK_PIN_ORDER) gives no orientation for the $row row"
  }
  set facing [dict get $bank_pin_order facing $row]
  set orientation [dict get $facing orientation]
  if {[turned_edge $orientation [dict get $facing edge]] ne $spine_side} {
    error "a bank turned $orientation in the $row row puts its [dict get $facing edge] edge away from the spine"
  }
  dict set orientations $row $orientation
}

set spine_bottom [expr {$south_margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine}]
foreach entry $banks {
  lassign $entry index inst
  set column [expr {$index % 4}]
  set x [expr {$west_strip + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation [dict get $orientations north]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_margin] -orientation [dict get $orientations south]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s: %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# rows, taps and channels
# The top takes the banks' tap cell. With the R tap at the top, sign-off's LVS counted 3,936 of the
# banks' wells as reaching no tap although each holds the bank's own L taps (runs/top_wells.rst).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Channels between banks of a row are kept for routing and the grid. The
# blockages are soft, so global placement leaves them empty while repair
# buffers on nets that cross a row may still be legalized into them.
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$west_strip + ($column + 1) * $bank_width + $column * $channel}]
  foreach y [list $south_margin $spine_top] {
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
      [ord::microns_to_dbu [expr {$x + $channel}]] [ord::microns_to_dbu [expr {$y + $bank_height}]]]
    $blockage setSoft
  }
}

# pins
set pin_order [read_pin_order $::env(TOP_PIN_ORDER)]
set marks [dict create die_west 0.0 die_east $die_width die_south 0.0 die_north $die_height \
  middle [expr {$die_width / 2}] spine_bottom $spine_bottom spine_top $spine_top]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_strip + $column * ($bank_width + $channel)}]
  dict set marks column${column}_west $x
  dict set marks column${column}_east [expr {$x + $bank_width}]
}
set terminals [lmap bterm [$block getBTerms] {$bterm getName}]
set layers {horizontal {} vertical {}}
set spacings {}
dict for {name span} [dict get $pin_order spans] {
  if {[dict get $span spread] ne "placer"} {
    error "span $name: the top's pins are spread by the placer, not [dict get $span spread]"
  }
  set edge [dict get $span edge]
  dict lappend layers [expr {$edge in {west east} ? "horizontal" : "vertical"}] [dict get $span layer]
  lappend spacings [dict get $span least]
  set from [pin_order_position $marks [dict get $span from]]
  set to [pin_order_position $marks [dict get $span to]]
  set side [dict get {west left east right north top south bottom} $edge]
  set_io_pin_constraint -region $side:[format "%.3f-%.3f" $from $to] -group -order \
    -pin_names [pin_order_span_bits $terminals $span]
}

# The placer takes one layer for each direction and one least spacing, so the spans must agree on them.
foreach direction {horizontal vertical} {
  if {[llength [lsort -unique [dict get $layers $direction]]] != 1} {
    error "$direction pins are set on [llength [lsort -unique [dict get $layers $direction]]] layers, the placer takes one"
  }
}
set spacings [lsort -unique $spacings]
if {[llength $spacings] != 1} {
  error "the spans give [llength $spacings] least spacings, the placer takes one"
}
regexp {^([0-9.]+)(um|tracks)$} $spacings -> distance unit
set distance_options [list -min_distance $distance]
if {$unit eq "tracks"} {
  lappend distance_options -min_distance_in_tracks
}

place_pins -hor_layers [lindex [dict get $layers horizontal] 0] -ver_layers [lindex [dict get $layers vertical] 0] \
  {*}$distance_options -write_pin_placement $::env(TOP_WORK)/mgr_top.pins.tcl

report_top 2_floorplan
save_top 2_floorplan
