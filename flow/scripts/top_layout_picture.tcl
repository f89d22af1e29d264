read_db $::env(TOP_WORK)/6_final.odb

# layout picture of the routed top
# The supply nets and the two top layers are hidden, since the M8 and M9 straps cover the die.
set ::picture_script {
  set reports $::env(TOP_WORK)/reports
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # 0.5 um a pixel gives a picture about 1,460 pixels wide for the README
  save_image -resolution 0.5 $reports/mgr_top_layout.png
}
gui::show $::picture_script false
