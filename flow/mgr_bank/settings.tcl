set platform_dir $::env(FLOW_HOME)/platforms/asap7
set bank_vts {LVT RVT SLVT}
set bank_macros {fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64}
set bank_sdc constraints/mgr_bank_func.sdc

# floorplan
set bank_utilization 0.52
# A margin of 1.08 um puts the top of the macro band, and so every flipped macro's pins, on M4 tracks.
set bank_core_margin 1.08
set macro_halo 1.0
set pair_channel 8.0
set back_gap 0.54
# One M4 track between memories stacked in a column: the lower memory's top pins then lie 0.096 um from
# the upper memory's wide M4 obstruction, where wide M4 needs 0.072 um (with the memories touching, the
# list pointer's rd_out[0] pin could not be reached without a spacing marker).
set stack_gap 0.048
set tap_distance 25

# Macro columns, west to east, each with the side its pins face and its macros from the top down. Lookup
# memories fill the west, the MLID list and port table the east, with paired columns facing across a channel.
set lookup_columns {
    {east {*.u_tag_way0.u_macro}}
    {west {*.u_tag_way1.u_macro}}
    {east {*.u_bitmap_way0.u_macro}}
    {west {*.u_bitmap_way1.u_macro}}
    {east {*.u_status.u_macro *.u_list_pointer.u_macro}}
}
set copy_columns {
    {east {*.u_port_table.u_macro}}
    {west {*.u_list.u_macro}}
}

# pin order, layers and spacing are in pin_order.tsv

# power grid
set grid_top_layer M6
set rail_width 0.018
# M5 straps at half the M6 pitch (2.688 um, on the 24 nm grid), so that each channel between memories
# holds two pairs: the memories' clock buffers at the channel ends drew their current along 5.4 um of rail
# through one via stack each, and the drop read 0.61% (VDD) and 0.89% (VSS) against 0.5%.
set m5_strap {0.12 0.072 2.688}
set m6_strap {0.288 0.096 5.4}
# The memory grid's halo: with the placement halo of 1.0 um the first row's rail fell half inside it and
# lost most of its via stacks to the denser M5 straps.
set macro_grid_halo 0.5

# placement
set bank_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set place_density 0.62
set min_route_layer M2
set max_route_layer M6
set scan_chains_core 4

# clock tree
# Clock wires are estimated on M5, where the tree runs, since the platform's figure is for the thin layers.
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set clock_route_layers M4-M6
set hold_margin 8
# Hold repair after the tree needs about 1,300 buffers, most of them on shift hops between leaves and on
# the memory inputs, which is more than the default cap of 20% allows.
set hold_buffer_percent 50

# routing
set route_layer_adjustment 0.25
set route_end_iteration 64

# finish
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
