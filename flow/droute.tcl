# detailed route, on the guides that the global route stage saved
source flow/kit.tcl
read_db $flow_dir/groute.odb
source flow/kit_rules.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl

set reports $flow_dir/reports
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_end_iterations \
  -drc_report_iter_step 5 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $flow_dir/route.odb
