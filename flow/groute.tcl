# global route on M2 to M7, then setup and hold repair on global-route parasitics
source flow/kit.tcl
read_db $flow_dir/cts.odb
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl

set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable

# gated clock roots keep default spacing: the egress entries' 128 gated trees lie close together, and
# their doubled spacing overflowed there for three rounds of congestion iterations
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [clock_root_port $net] eq ""} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "groute: non-default rule taken off $relaxed gated clock nets"

set reports $flow_dir/reports
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack_summary $reports/groute_before_repair.txt groute_before_repair

global_route -start_incremental
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
hold_clock_buffers 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_clock_buffers 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repaired.rpt

repair_antennas
check_placement -verbose
global_connect
check_supply_pins

write_db $flow_dir/groute.odb

estimate_parasitics -global_routing
report_tree $reports/groute_tree.txt
report_slack_summary $reports/groute_summary.txt groute
