# clock trees for clk and rclk, then setup and hold repair in mode func with propagated clocks
source flow/kit.tcl
read_db $flow_dir/place.odb
source flow/kit_rules.tcl
source flow/cts_settings.tcl
source flow/cts_procs.tcl
source eco/eco_procs.tcl
source flow/scan_settings.tcl

read_sdc constraints/creede_dsc_func.sdc
set_wire_rc -clock -layer $clock_wire_layer

# the tree builder would give the SRAMs a macro tree of their own: take their clock pins off first
set sram_pins [disconnect_sram_clocks $sram_masters $sram_clock_pin]
puts "CTS: [llength $sram_pins] SRAM clock pins taken off the clock net"

# gates whose registers spread too far for one tree of their own
split_wide_gates [concat [clock_gates clk] [clock_gates rclk]] $gate_split_width
set_placement_padding -global -left 0 -right 0
detailed_placement

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# leaves too long for their load
split_slow_leaves clk $leaf_slew_limit $leaf_slew_passes

# the latest leaves and gates fed from higher up, and the earliest gates from later nets nearby;
# the W output gates stay late on purpose
set gates {}
foreach gate [clock_gates clk] {
  if {![string match $delayed_gates [$gate getName]]} {
    lappend gates $gate
  }
}
rehang_late_branches clk [concat [ungated_leaves clk] $gates] $late_branch_buffer $late_branch_spacing \
  $late_branch_levels $late_branch_margin $late_branch_group_size $late_branch_group_span
rehang_early_gates clk $gates $early_gate_reach $late_branch_margin

# and hung on the register tree, each by a string of buffers
hang_sram_clocks $sram_pins $sram_clock_port $sram_clock_buffer $sram_clock_spacing $sram_clock_levels $sram_clock_leads \
  $sram_clock_tolerance $sram_clock_most_lead

set gates [get_cells $delayed_gates]
if {![llength $gates]} {
  error "no clock gate matches $delayed_gates"
}
foreach gate $gates {
  set name [regsub -all {[.\[\]]} [get_full_name $gate] _]
  insert_buffer -buffer_cell $gate_delay_cell -load_pins [get_pins [get_full_name $gate]/CLK] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
}

# port registers far from the mean move to leaves of their own domain near it
rehang_port_registers clk $port_inputs $port_outputs $port_skew_limit $port_skew_margin $port_skew_reach \
  $port_skew_keep $port_skew_most_added

detailed_placement

# shift paths stay inside one clock leaf wherever they can
restitch_scan_chains $flow_dir/scan_chains.tsv $flow_dir/cts_scan_chains.tsv $synchronizer_first_stage
write_db $flow_dir/cts_tree.odb

# the constraints again, now with the built tree
set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable
estimate_parasitics -placement

set reports $flow_dir/reports
report_tree $reports/cts_tree_before_repair.txt

repair_design
detailed_placement
estimate_parasitics -placement
if {[advance_launch_gates 0]} {
  estimate_parasitics -placement
}
delay_capture_gates $cts_skew_cell $cts_skew_guess $cts_skew_most 0 [expr {[mean_register_arrival clk] + $skew_ceiling}]
estimate_parasitics -placement
hold_clock_buffers 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_clock_buffers 0
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

write_db $flow_dir/cts.odb

estimate_parasitics -placement
report_tree $reports/cts_tree.txt
report_slack_summary $reports/cts_summary.txt cts
