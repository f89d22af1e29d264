set corner $::env(VIEW_CORNER)
read_db $::env(TOP_WORK)/6_final.odb
set ::clock_tree_built 1
foreach library $::env(TOP_VIEW_LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without drivers
# write_timing_model would count the clock port's driving cell into every arc, so the view is written
# from a copy of the SDC without set_driving_cell.
set views $::env(TOP_WORK)/views
file mkdir $views
set source [open $::env(TOP_SDC)]
set copy [open $views/mgr_top_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $views/mgr_top_views.sdc
read_spef $::env(TOP_WORK)/6_final.spef

write_timing_model -library_name mgr_top_$corner -cell_name mgr_top $views/mgr_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mgr_top.lef
}
