source flow/kit.tcl

# a repair round on a routed database: with ECO_KIT_DIR, the kit update (banned cells swapped, updated
# layer rc and extraction rules); without it, the frozen kit, as the frozen block's own round after routing
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]

# the SLVT sequential cells are read only so that a banned one can be matched and swapped
if {$kit_dir ne ""} {
  foreach {corner suffix} {ss SS ff FF} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_SLVT_${suffix}_nldm_*.lib]
  }
}

set reports $eco_dir/reports
file mkdir $reports
read_db $::env(ECO_START)
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/cts_procs.tcl
source eco/eco_settings.tcl
source eco/eco_procs.tcl

# the updated kit: banned cells, layer rc and extraction rules
set banned {}
if {$kit_dir ne ""} {
  source $kit_dir/banned_cells.tcl
  source $kit_dir/layer_rc.tcl
  set extraction_rules $kit_dir/rcx_patterns.rules
  foreach name $banned_cells {
    dict set banned $name 1
  }
  set_dont_use [get_lib_cells -quiet [lmap name $banned_cells {string cat */ $name}]]
}

# swap every banned instance for an allowed cell of the same function
set block [ord::get_db_block]
set banned_before 0
dict for {master insts} [banned_instances $banned] {
  set twin [allowed_twin $master $banned]
  foreach inst $insts {
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
  puts "eco: [llength $insts] instances of $master swapped for $twin"
  incr banned_before [llength $insts]
}
set banned_after [llength [dict keys [banned_instances $banned]]]
puts "eco: $banned_before banned instances before the swap, $banned_after after"
if {$banned_after} {
  error "banned instances remain"
}

set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable

# the scan inputs are timed for hold here, as shift mode times them; their setup is cut in this session
# only, since shift mode times it at 10 ns
unset_case_analysis [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# the fillers go before any estimate, since removing cells later leaves the estimator inconsistent (EST-0104)
remove_fillers
set statuses [placement_statuses]
set signatures [net_signatures]

# parasitics from the round's extraction rules at both corners; the repairs estimate each net that they
# change from its placement, since without an estimate they time new nets with no wire at all (EST-0027)
# the extraction runs in a session of its own (eco/extract.tcl), which leaves this database's wires as routed
exec openroad -no_init -exit eco/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $eco_dir/frozen.spef
}

# the slack the ECO must recover
report_path_classes $reports/eco_recover.txt "routed database on the round's extraction, before any repair"
report_slack_summary $reports/eco_before.txt eco_before

# useful skew ahead of the repairs: failing launches behind a clock gate whose captures have room take
# their clock one buffer earlier (the launch of read_select into dec_seq left -2.7 ps at sign-off on
# repair-e, launched through gate _118971_ at 415 ps against a capture at 326 ps); then failing captures
# behind a clock gate whose launches have room get delay cells
# The estimate is made again after such a move, since the repairs refuse a net changed outside them
# (EST-0104); the two clock nets of each moved gate then keep their extracted parasitics until the route
if {$eco_advance_launch && [advance_launch_gates 0]} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/frozen.spef
  }
}
if {$eco_skew_most} {
  delay_capture_gates $eco_skew_cell $eco_skew_guess $eco_skew_most 0 [expr {[mean_register_arrival clk] + $skew_ceiling}]
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
# one delay cell gives 10 to 15 ps at FF, so a second pass takes the endpoints that one left short
foreach pass {1 2} {
  mend_hold_endpoints $eco_hold_cell $eco_hold_margin $eco_hold_setup_room $eco_hold_most
}
# the hold buffers drive new wires: slew is repaired again after them, with a margin (repair-d: two hold
# buffers' inputs at 322 and 325 ps after routing, against the limit of 320)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
# that design repair checks no hold: on repair-e it put two long-wire buffers behind the hold buffer of
# axi_rdata[24] and took the path's wire delay away (-3.8 ps at FF at sign-off, signoff-f), so hold is
# repaired and mended once more after it, and design repair runs a last time for the new cells' wires
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
mend_hold_endpoints $eco_hold_cell $eco_hold_margin $eco_hold_setup_room $eco_hold_most
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
report_slack_summary $reports/eco_repaired.txt eco_repaired

# legalize with the unchanged cells locked, so that only new and resized cells move
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    lassign [dict get $statuses $name] footprint location status
    if {$footprint eq [cell_footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
}
set placed [catch {detailed_placement} message]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $statuses $name] 2]
  }
}
if {$placed} {
  puts "eco: legalization with $locked cells locked failed ($message), so every cell may move"
  detailed_placement
} else {
  puts "eco: legalized with $locked unchanged cells locked"
}
check_placement -verbose

# cells added, removed, resized and moved; a swap of threshold voltage alone keeps the footprint, so its
# cell is not counted as resized, and its nets keep their wires (the round repair-d routed such nets
# again, and the new wire of one with 41 loads cost the worst path 19 ps)
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $statuses $name]} {
    incr added
    continue
  }
  lassign [dict get $statuses $name] footprint location status master
  if {$footprint ne [cell_footprint [[$inst getMaster] getName]]} {
    incr resized
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $statuses] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $removed removed, $resized resized, $swapped swapped in threshold voltage alone, $moved moved"

# the old wires of every net whose pins were added, removed, resized or moved
set rerouted {}
dict for {name signature} [net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend rerouted $name
  }
}
puts "eco: [llength $rerouted] nets to route again"
puts "eco: $banned_before banned instances swapped, $added cells added, $removed removed, $resized resized, $moved moved"

# the repaired placement, for the route of the changed nets (eco/route_incremental.tcl)
global_connect
write_db $eco_dir/repaired.odb
set handle [open $eco_dir/rerouted_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
