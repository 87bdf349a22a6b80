# the mend after a repair round's route: the routed database's last setup and hold misses on its own
# extraction, fixed on that database with the unchanged nets' wires kept, as the stage before sign-off
# - setup: cells of failing paths take their SLVT view, which keeps layout and wires
# - long wires: a buffer midway on each wire of a setup path under a margin that is slower than a limit
# - slew and capacitance: design repair, for the pins over the limit on the extraction
# - hold: a delay cell on each failing endpoint pin, legalized with every other cell locked
# - the new and changed nets are routed by the incremental global and detailed route; a pin of an
#   unchanged net that the router finds without an access point (DRT-1231) stops it, and the next
#   attempt (eco/mend.sh) destroys that net's wire too
source flow/kit.tcl
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
set mend_dir $eco_dir/mend
set reports $eco_dir/reports
read_db $eco_dir/routed.odb
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl
source eco/eco_procs.tcl
source eco/mend_settings.tcl
source eco/mend_procs.tcl

set banned {}
if {$kit_dir ne ""} {
  source $kit_dir/banned_cells.tcl
  source $kit_dir/layer_rc.tcl
  foreach name $banned_cells {
    dict set banned $name 1
  }
  set_dont_use [get_lib_cells -quiet [lmap name $banned_cells {string cat */ $name}]]
}

# the repair round's constraints: scan inputs timed for hold as shift mode times them, their setup cut
# in this session only, since shift mode times it at 10 ns
set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable
unset_case_analysis [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

set block [ord::get_db_block]
set statuses [placement_statuses]
set signatures [net_signatures]

# the routed database's extraction (eco/extract.tcl, run before this session by eco/mend.sh, names its
# output frozen.spef); nets that it does not name, the mend's new nets, are timed without wire parasitics
read_parasitics $mend_dir/frozen.spef
report_path_classes $reports/mend_before.txt "routed database on the round's extraction, before the mend"

global_route -start_incremental
set swapped 0
for {set round 1} {$round <= $mend_swap_rounds} {incr round} {
  set count [swap_path_vt $mend_setup_margin $mend_swap_paths $banned]
  if {!$count} {
    break
  }
  incr swapped $count
  read_parasitics $mend_dir/frozen.spef
  set worst [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
  puts [format "mend: round %d, %d cells swapped to SLVT; worst setup at SS %.1f ps" $round $count \
    [get_property $worst slack]]
}
set buffered [buffer_long_wires $mend_wire_margin $mend_wire_delay $mend_swap_paths $mend_wire_most $mend_wire_cell]
if {$buffered} {
  read_parasitics $mend_dir/frozen.spef
  set worst [lindex [find_timing_paths -path_delay max -scenes ss -group_path_count 1 -sort_by_slack] 0]
  puts [format "mend: %d long wires buffered; worst setup at SS %.1f ps" $buffered [get_property $worst slack]]
}
repair_design -slew_margin $mend_slew_margin -cap_margin $mend_slew_margin
for {set pass 1} {$pass <= $mend_hold_passes} {incr pass} {
  mend_hold_endpoints $mend_hold_cell $mend_hold_margin $mend_hold_setup_room $mend_hold_most
}
report_path_classes $reports/mend_estimate.txt "mended database on the round's extraction, its new nets without wire parasitics"

legalize_changed $statuses
set freed [free_changed_nets $signatures]
set neighbours [free_neighbour_nets $statuses $mend_free_halo]
set access [free_access_pin_nets $mend_dir/access_pins.txt]
puts "mend: $swapped cells swapped to SLVT; [llength $freed] changed nets, [llength $neighbours] nets around\
  changed cells and [llength $access] nets of pins without an access point to route"
global_route -end_incremental
file delete -force $reports/mend_drc.rpt
detailed_route -output_drc $reports/mend_drc.rpt -droute_end_iter $mend_route_end_iterations -drc_report_iter_step 5 \
  -verbose 1
check_antennas
global_connect
write_if_routed $reports/mend_drc.rpt $eco_dir/mended.odb $eco_dir/mended_failed.odb
