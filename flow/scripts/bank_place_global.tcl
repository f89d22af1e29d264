source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

load_bank_stage $::env(BANK_BUILD)/2_3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_dont_use $bank_dont_use
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
free_scan_enable

# read data registers at the macro pins
# Each register that a macro output feeds starts beside its pin, just outside the halo, and is held there
# through global placement. Legalization and repair may move it afterwards.
set hinted {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set macro_box [$macro getBBox]
    set macro_mid [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        foreach sink [[$iterm getNet] getITerms] {
            set register [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D" || ![string match SDFH* [[$register getMaster] getName]]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            if {[$pin_box xMin] > $macro_mid} {
                set x [expr {[$macro_box xMax] + round($macro_halo * $dbu)}]
            } else {
                set x [expr {[$macro_box xMin] - round($macro_halo * $dbu) - $width}]
            }
            $register setLocation $x [expr {$pin_y - [[$register getMaster] getHeight] / 2}]
            $register setPlacementStatus FIRM
            lappend hinted $register
        }
    }
}
puts "placement: [llength $hinted] read data registers held at their macro pins"

# channel keep-outs
# Soft blockages keep the global placer's logic out of the macro channels, which belong to the read data
# registers and to the buffers that repair puts on the macro inputs.
foreach box [macro_channels] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}

# Routing demand is low (about a sixth of the M2 to M6 tracks), so placement is driven by timing alone.
global_placement -timing_driven -density $place_density

foreach register $hinted {
    $register setPlacementStatus PLACED
}

repair_tie_fanout -separation 1.0 [tie_pin TIELOx1_ASAP7_75t_L L]
repair_tie_fanout -separation 1.0 [tie_pin TIEHIx1_ASAP7_75t_L H]

save_bank_stage 3_1_place_gp
