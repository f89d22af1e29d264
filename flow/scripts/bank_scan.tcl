source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

load_bank_stage $::env(BANK_BUILD)/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan flop swap
# scan_replace fails on this kit, so each DFFHQN is replaced by the SDFH of its drive and threshold in
# odb, under the same name. scan_en drives SE at once, and SI is stitched once the clock tree is built.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"

# every register of the bank must now be a scan flop
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        error "[$inst getName] ([$master getName]) has no scan twin"
    }
}

save_bank_stage 2_2_scan
