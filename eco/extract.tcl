# parasitics of a repair round's start on the round's extraction rules, in a session of its own (eco/eco.tcl
# runs it): extraction orders every wire of the database again and drops the routed patches, which the
# repair session would then write into repaired.odb (repair-e: 28,941 minimum-area faults on M2 and V1
# enclosure markers on nets that the round never touched)
source flow/kit.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
read_db $::env(ECO_START)
source flow/kit_rules.tcl
source flow/route_settings.tcl
if {$kit_dir ne ""} {
  source $kit_dir/layer_rc.tcl
  set extraction_rules $kit_dir/rcx_patterns.rules
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/frozen.spef
