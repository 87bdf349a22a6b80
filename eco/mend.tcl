# the mend after a repair round's route: the routed database's last setup and hold misses on its own
# extraction, fixed on that database with the unchanged nets' wires kept, as the stage before sign-off
# - setup, chosen at SS alone (eco/mend_decide.tcl): cells of failing paths take their SLVT view, which
#   keeps layout and wires, a buffer goes midway on each wire of a setup path under a margin that is slower
#   than a limit, and a clock gate whose enable is still short takes a delay cell on its clock; a buffer or
#   delay cell is kept only where the timing with its wires estimated gains
# - slew and capacitance: design repair, for the pins over the limit on the extraction
# - hold, chosen at FF alone (eco/mend_decide.tcl): a delay cell on each failing endpoint pin whose setup
#   at SS, with the cells' wires estimated, keeps a floor; every new cell is legalized with every other
#   cell locked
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

if {$kit_dir ne ""} {
  source $kit_dir/banned_cells.tcl
  source $kit_dir/layer_rc.tcl
  set_dont_use [get_lib_cells -quiet [lmap name $banned_cells {string cat */ $name}]]
}

read_round_constraints

set block [ord::get_db_block]
set statuses [placement_statuses]
set signatures [net_signatures]

# the changes that the one-corner sessions chose (eco/mend_decide.tcl), replayed in their order after
# the incremental route's start: the setup session's swaps and wire buffers, design repair for slew and
# capacitance on the routed database's extraction, then the hold session's delay cells. Here nets that
# the extraction does not name, the mend's new nets, are timed without wire parasitics; the decision
# sessions judged them with their placement estimate
global_route -start_incremental
source $mend_dir/setup_changes.tcl
read_parasitics $mend_dir/frozen.spef
repair_design -slew_margin $mend_slew_margin -cap_margin $mend_slew_margin
source $mend_dir/hold_changes.tcl

legalize_changed $statuses
set freed [free_changed_nets $signatures]
set neighbours [free_neighbour_nets $statuses $mend_free_halo]
set access [free_access_pin_nets $mend_dir/access_pins.txt]
puts "mend: [llength $freed] changed nets, [llength $neighbours] nets around\
  changed cells and [llength $access] nets of pins without an access point to route"
global_route -end_incremental
file delete -force $reports/mend_drc.rpt
detailed_route -output_drc $reports/mend_drc.rpt -droute_end_iter $mend_route_end_iterations -drc_report_iter_step 5 \
  -verbose 1
check_antennas
global_connect
write_if_routed $reports/mend_drc.rpt $eco_dir/mended.odb $eco_dir/mended_failed.odb
