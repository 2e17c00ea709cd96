# PARASITIC EXTRACTION
# Extracts the routed wires with the kit's rules and writes SPEF. Cut layers
# take the via resistances of the platform's RC settings. Callers read the
# SPEF back with read_spef for each corner: extracted straight into a session
# with two corners, a trial annotated only part of them and read setup 72 ps
# better than the same layout read through SPEF.
proc extract_to_spef {spef} {
  global platform
  set channel [open $platform/setRC.tcl]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $channel
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
