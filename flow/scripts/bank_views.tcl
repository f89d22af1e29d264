source flow/mgr_bank/settings.tcl
source flow/scripts/bank_load.tcl

set corner $::env(VIEW_CORNER)
read_bank_liberty $corner
# The views come from the routed bank (6_final.odb, extracted wires) or, early, from its clock tree
# stage (4_1_cts.odb, placement estimates): the top is built against the early ones.
set source_db $::env(VIEW_SOURCE)
set routed [string match *6_final.odb $source_db]
read_db $source_db
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# constraints without drivers
# write_timing_model would count the clock port's driving cell into every arc, so the view is written
# from a copy of the SDC without set_driving_cell. The top applies its own drivers.
set views $::env(VIEW_DIR)
set source [open $bank_sdc]
set copy [open $views/mgr_bank_views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $copy $line
    }
}
close $source
close $copy
read_sdc $views/mgr_bank_views.sdc

if {$routed} {
    # The extraction annotates the database, not the timer: without the SPEF read back, the view was
    # timed on pin loads alone and gave the bank's core_clk registers 198 ps of insertion at SS, against
    # 263 ps on its extracted wires.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/mgr_bank_$corner.spef
    read_spef $views/mgr_bank_$corner.spef
} else {
    # the clock wires as the tree was built on them (bank_cts.tcl), not the platform's estimate
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
set view $views/mgr_bank_$corner.lib
write_timing_model -library_name mgr_bank_$corner -cell_name mgr_bank $view

# input slew limit
# The model's pins carry no max_transition, and OpenSTA applies default_max_transition to outputs alone, so
# the top would never judge the edge at a bank input. Every input pin, clocks included, gets the limit that
# the kit's cells carry on their inputs at this corner (320 ps at SS, TT and FF alike).
set tag [dict get {slow SS typical TT fast FF} $corner]
set limits {}
foreach vt $bank_vts {
    set kit [open $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz rb]
    zlib push gunzip $kit
    foreach {- value} [regexp -all -inline {\smax_transition : ([0-9.]+);} [read $kit]] {
        lappend limits $value
    }
    close $kit
}
if {![llength $limits]} {
    error "no max_transition in the $tag buffer libraries"
}
set slew_limit [tcl::mathfunc::min {*}$limits]

set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view is not in ps, the unit of the kit's limit"
}

# The model lists the supply ports as input pins too, so the limit goes on the signal inputs by name.
set inputs {}
foreach port [all_inputs] {
    dict set inputs [get_full_name $port] 1
}
set lines {}
set pin ""
set pins 0
foreach line [split $text \n] {
    lappend lines $line
    if {[regexp {^\s*(\w+)\("(.*)"\) \{$} $line -> group name]} {
        set pin [expr {$group eq "pin" ? $name : ""}]
    } elseif {[dict exists $inputs $pin] && [regexp {^(\s*)direction : input;$} $line -> indent]} {
        lappend lines "${indent}max_transition : $slew_limit;"
        incr pins
    }
}
if {$pins != [dict size $inputs]} {
    error "max_transition went on $pins pins of $view, which should have [dict size $inputs] inputs"
}
set file [open $view w]
puts -nonewline $file [join $lines \n]
close $file
puts "max_transition $slew_limit on $pins input pins of $view"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mgr_bank.lef
}
