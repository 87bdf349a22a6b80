source flow/kit.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
set reports $eco_dir/reports

# the repaired database, routed (eco/route.tcl) and mended (eco/mend.sh), with the port register step's
# clock buffer swaps (eco/skew.sh), which change only Vt views and so keep layout and wires
read_db $eco_dir/mended.odb
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl
source eco/eco_procs.tcl
source eco/skew_procs.tcl
apply_swaps [read_swaps $eco_dir/skew/swaps.txt]
if {$kit_dir ne ""} {
  source $kit_dir/layer_rc.tcl
  set extraction_rules $kit_dir/rcx_patterns.rules
}
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# fill as the finish stage does, with the SLVT fillers in rows of SLVT cells, and the power grid
# stage's supply connections again for the new cells
set fill_cells [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v -remove_cells [concat $fill_cells $tap_cell]

# timing on the updated extraction, with the scan inputs timed for hold as before the repairs;
# their setup is cut in this session only, since shift mode times it at 10 ns
set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable
unset_case_analysis [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/final.spef
}
report_path_classes $reports/eco_after.txt "repaired and routed database on the round's extraction"
report_tree $reports/final_tree.txt
report_slack_summary $reports/final_summary.txt final
