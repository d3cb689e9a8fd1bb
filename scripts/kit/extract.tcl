read_db $::env(KIT_DB)

# the technology LEF has no cut resistance: take the kit's layer RC values,
# which are in kilohms per cut
set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
