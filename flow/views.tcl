source [file dirname [info script]]/kit.tcl

# HAND-OFF VIEWS
# From the final database: an abstract LEF, the netlist, SPEF from the kit's
# extraction rules, the constraints as the timer reads them in each mode, and
# a Liberty timing model at each corner. Each Liberty view is written in a
# session with only its own corner loaded, since with several corners loaded a
# view can take another corner's delays.

set top seymouria_dpd
set out $::env(BUILD)/views
file mkdir $out

if {![info exists ::env(CORNER)]} {
  read_db $::env(BUILD)/final/$top.odb
  source [file dirname [info script]]/setup.tcl
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
  source [file dirname [info script]]/extract.tcl
  extract_to_spef $out/$top.spef
  foreach mode {func shift} {
    read_sdc [file dirname [info script]]/../constraints/$mode.sdc
    write_sdc -no_timestamp $out/$top.$mode.sdc
  }
  foreach corner {ss ff} {
    exec env CORNER=$corner openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  }
  exit 0
}

set corner $::env(CORNER)
read_db $::env(BUILD)/final/$top.odb
foreach lib [concat [kit_libs [string toupper $corner] {LVT RVT SLVT}] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $out/$top.spef
# The model includes the SDC's port driver (BUFx4) in each arc from an input,
# as the integration notes state.
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
