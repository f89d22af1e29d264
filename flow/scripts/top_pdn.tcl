source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_WORK)/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Each rail has a bump every 50 um in x and y, and the VSS array is offset by
# half a pitch in both, so the bumps form a checkerboard. Pads are 16 um square.
# The M8 and M9 straps repeat every 5 um per rail, so every pad covers two or
# three straps of its own rail each way. At 1.6 um every 10 um the mesh left the
# banks' centres, 25 um from the nearest bump, with the worst drop of the die.
set bump_pitch 50.0
set bump_pad 16.0
set strap_pitch 5.0
set strap_width 1.4
set m7_pitch 10.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 4 - $core_x}] -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset [expr {$strap_pitch - $core_x}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the deck's 45 nm spacing, and V8 cuts
# likewise, so both connections are given an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# bank grid
# The banks' M6 supply pins join the M7 straps that cross them.
define_pdn_grid -name bank -macro -cells mgr_bank -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# bump sources
# Each bump feeds the M9 straps of its rail at every point where they cross the
# rail's M8 straps under the pad. The points are written for the drop analysis.
proc strap_centres {net layer horizontal} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$horizontal} {
        lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

set half [expr {$bump_pad / 2}]
foreach net {VDD VSS} offset {0.5 1.0} {
  set columns [strap_centres $net M9 0]
  set rows [strap_centres $net M8 1]
  set sources [open $::env(TOP_WORK)/$net.vsrc w]
  set points {}
  set bumps 0
  for {set y [expr {$offset * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$offset * $bump_pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      incr bumps
      foreach column $columns {
        if {abs($column - $x) > $half - $strap_width / 2} continue
        foreach row $rows {
          if {abs($row - $y) > $half - $strap_width / 2} continue
          puts $sources [format "%.3f, %.3f, %.3f, 0" $column $row $strap_width]
          lappend points [format {["M9", %.3f, %.3f]} $column $row]
        }
      }
    }
  }
  close $sources
  set toml [open $::env(TOP_WORK)/$net.sources.toml w]
  puts $toml "sources.$net = \[[join $points {, }]\]"
  close $toml
  puts "$net: $bumps bumps, [llength $points] source points"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_top 3_pdn
save_top 3_pdn
