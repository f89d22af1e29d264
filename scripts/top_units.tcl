yosys -import

set out $::env(UNITS_OUT)
set flat $::env(UNITS_FLAT)
set period $::env(UNITS_PERIOD_PS)
if { ![string is integer -strict $period] } {
  error "clock period '$period' is not a whole number of picoseconds"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# slow corner libraries, LVT first as in the flow
set libs {}
foreach vt {L R SL} {
  foreach file [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz] {
    set path $platform/lib/NLDM/asap7sc7p5t_$file
    if { ![file exists $path] } {
      error "library $path not found"
    }
    lappend libs $path
  }
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(UNITS_DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# sources
# The bank is read as a black box in place of its Liberty view, and the modules below it drop out.
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
foreach file $::env(UNITS_RTL) {
  if { [file tail $file] eq "mgr_bank.v" } {
    read_verilog -sv -lib $file
  } else {
    read_verilog -defer -sv $file
  }
}
read_verilog -defer $platform/yoSys/cells_clkgate_L.v
hierarchy -check -top mgr_top
source [file dirname [info script]]/../flow/mgr_top/keep_registers.tcl
opt_clean -purge

# units
if { !$flat } {
  setattr -mod -set keep_hierarchy 1 mgr_top/c:* %M mgr_bank %d
}

# coarse and fine synthesis
set extra_map [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top mgr_top -run :fine {*}$extra_map
synth -top mgr_top -run fine: {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# mapping
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# abc is given the platform's driver cell and load, as in the flow's own synthesis.
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $out/abc.constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports
set name [expr { $flat ? "flat" : "units" }]
tee -o $out/${name}_stat.txt stat {*}$lib_args -top mgr_top
tee -q -o $out/${name}_stat.json stat -json {*}$lib_args -top mgr_top
select mgr_top
write_json -selected $out/${name}_top.json
select -clear
