source flow/kit.tcl
read_db $flow_dir/groute.odb
source flow/kit_rules.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl

# a tie cell beside every load: synthesis left one tie-low for 30 port buffers along the north edge,
# whose net had 436 ps of slew at global route, so the changed nets are routed globally again
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2.0 $port
}
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_iterations $congestion_iterations

set reports $flow_dir/reports
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $route_end_iterations \
  -drc_report_iter_step 5 -verbose 1
check_antennas
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_db $flow_dir/route.odb
