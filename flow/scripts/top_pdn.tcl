source [file join [file dirname [info script]] top_load.tcl]
load_top $::env(TOP_WORK)/2_floorplan.odb
set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Each rail has a bump every 50 um in x and y, and the VSS array sits half a bump
# pitch plus half a strap pitch off the VDD array, so the bumps form a
# checkerboard and every 16 um pad is centred on a crossing of its own rail's M8
# and M9 straps. A pad then covers three straps of its rail each way. Centred
# between them, as VSS was, it covers two, and the VSS drop was 1.1 mV higher.
# At 1.6 um every 10 um the mesh left the banks' centres, 25 um from the nearest
# bump, with the worst drop of the die.
set bump_pitch 50.0
set bump_pad 16.0
set strap_pitch 5.0
set strap_width 1.4
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# The drop analysis sinks each bank's current at the middle of its 28 M6 supply
# pins, which are 0.288 um wide. From there it flows along the pin to the
# nearest M7 strap of its rail, which took 6.5 mV at 10 um. M7 straps are placed
# every 5 um for each rail, because the top routes little signal wire on M7.
set m7_pitch 5.0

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
foreach net {VDD VSS} start [list [expr {$bump_pitch / 2}] [expr {$bump_pitch + $strap_pitch / 2}]] {
  set columns [strap_centres $net M9 0]
  set rows [strap_centres $net M8 1]
  set sources [open $::env(TOP_WORK)/$net.vsrc w]
  set points {}
  set bumps 0
  for {set y $start} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $start} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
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
