yosys -import
source [file dirname [info script]]/kit.tcl

set top seymouria_dpd
set out $::env(BUILD)/synth
file mkdir $out

# LIBRARIES
# Flops take the first flavour. SLVT is left to timing repair.
set map_libs [kit_libs SS {LVT RVT}]
foreach lib $map_libs {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}
foreach lib $macro_libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# ELABORATION
read_slang --top $top -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -run :fine -extra-map +/choices/kogge-stone.v
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge
# Registers take the names of the signals they drive, so that paths and scan
# chains read in RTL terms.
yosys rename -wire

# FLOPS
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_libs SS LVT] end] {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}
abc -D 941 {*}$lib_args {*}$dont_use_args -constr $out/abc.constr
splitnets
opt_clean -purge

# TIES AND CHECKS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $out/check.txt check -mapped
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
