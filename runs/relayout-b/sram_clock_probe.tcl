# one timing session on the mended database of mend-e and its extraction (build/flow/repair/skew/mended.spef), run
# from the checkout with FLOW_HOME=/opt/orfs/flow on 7 threads; not a flow stage, and nothing is written back:
# the segment store SRAM read paths at SS before and after the 25 buffers of its eight SRAM clock strings take
# their SLVT view; its output is sram_clock_probe.txt
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set corner SS
set_thread_count 7
source $platform_dir/liberty_suppressions.tcl
source flow/corner_liberty.tcl
read_db build/flow/repair/mended.odb
read_spef build/flow/repair/skew/mended.spef
set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
report_worst_slack -max
report_tns
set fails {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set s [get_full_name [get_property $path startpoint]]
  set e [get_full_name [get_property $path endpoint]]
  puts [format "%8.1f %s -> %s" [get_property $path slack] $s $e]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[string match sram_clkbuf_* $n]} {
    set pin [get_pins $n/Y]
    lappend srams $n
  }
}
foreach m {u_segment_store.u_resident_m0 u_segment_store.u_resident_m1 u_segment_store.u_resident_m2 u_segment_store.u_resident_m3 u_segment_store.u_open_m0 u_segment_store.u_open_m1 u_segment_store.u_open_m2 u_segment_store.u_open_m3} {
  set pin [get_pins $m.u_ram/clk]
  puts "$m clk arrival [get_property $pin arrival_max_rise]"
}
set swapped 0
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[string match sram_clkbuf_u_segment_store_* $n]} {
    regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} view
    $inst swapMaster [[ord::get_db] findMaster $view]
    incr swapped
  }
}
puts "swapped $swapped"
foreach m {u_segment_store.u_resident_m0 u_segment_store.u_resident_m1 u_segment_store.u_resident_m2 u_segment_store.u_resident_m3 u_segment_store.u_open_m0 u_segment_store.u_open_m1 u_segment_store.u_open_m2 u_segment_store.u_open_m3} {
  set pin [get_pins $m.u_ram/clk]
  puts "$m clk arrival [get_property $pin arrival_max_rise]"
}
report_worst_slack -max
report_tns
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set s [get_full_name [get_property $path startpoint]]
  set e [get_full_name [get_property $path endpoint]]
  puts [format "%8.1f %s -> %s" [get_property $path slack] $s $e]
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
