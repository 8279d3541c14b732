# Parasitic extraction of the routed wires
#
# The technology LEF gives the cut layers no resistance, so the extractor
# would count every via as a short. The platform's per-cut values (kohm in
# setRC.tcl) go into the database first, in ohms. A via stack from M1 to
# M5 then adds about 58 ohm, which moved routed setup slack by 150 ps.
proc l1d_extract {} {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
  }
  close $file
  if {![info exists ::l1d_extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::l1d_extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The extractor fills the database only. The timer sees the parasitics
  # once they are written out and read back; without this it times the
  # pins' loads alone.
  set spef [file join $::env(RESULTS_DIR) l1d_extracted_[pid].spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}
