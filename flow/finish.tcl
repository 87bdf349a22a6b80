# fill, the final database, DEF, netlist and parasitics, and reports on extracted parasitics
source flow/kit.tcl
read_db $flow_dir/route.odb
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl

# rows of SLVT cells take the SLVT fillers, whose implant matches
set fill_cells [concat $fill_cells {FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v -remove_cells [concat $fill_cells $tap_cell]

set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $flow_dir/final.spef
}

set reports $flow_dir/reports
report_tree $reports/final_tree.txt
report_slack_summary $reports/final_summary.txt final
