source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

set ::clock_tree_built 1
load_bank_stage $::env(BANK_BUILD)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(BANK_BUILD)/reports
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BANK_BUILD)/5_2_route.spef
}
set_dont_use $bank_dont_use
free_scan_enable

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_layer_adjustment
global_route -start_incremental

# repair on extracted wires
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_before.rpt
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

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

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells new or resized, %d nets to route again" [llength $changed] [dict size $nets]]
global_connect
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
save_bank_stage 5_3_eco
