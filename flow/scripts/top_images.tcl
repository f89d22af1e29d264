set block [ord::get_db_block]
set resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 1000.0}]
set reports $::env(TOP_WORK)/reports

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::top_image] && $::top_image eq "routed"} {
  gui::set_display_controls "Layers/*" visible true
  save_image -resolution $resolution $reports/mgr_top_routed.png
} else {
  # Cells below a pixel are not drawn at this scale, so placement shows as density.
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement rebuild
  save_image -resolution $resolution $reports/mgr_top_place.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  save_image -resolution $resolution $reports/mgr_top_congestion.png
}
