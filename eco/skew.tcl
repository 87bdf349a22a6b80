# the port register step after the mend, one corner a session (eco/skew.sh names it in SKEW_CORNER):
# the clock buffers on the launch side of failing setup paths, then those on the paths of late port
# registers, take their SLVT view, with the swaps of the
# sessions before applied first and the buffers that they refused left out; the list of swaps is the
# step's output, which eco/finish.tcl applies. One corner a session, since signoff measures each
# register's clock arrival one corner at a time
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
set corner $::env(SKEW_CORNER)
set skew_dir $eco_dir/skew
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
source flow/corner_liberty.tcl

read_db $eco_dir/mended.odb
source flow/cts_settings.tcl
source flow/cts_procs.tcl
source eco/skew_settings.tcl
source eco/eco_procs.tcl
source eco/skew_procs.tcl
set banned {}
if {$kit_dir ne ""} {
  source $kit_dir/banned_cells.tcl
  foreach name $banned_cells {
    dict set banned $name 1
  }
}

# the mended database's extraction on the round's rules (eco/extract.tcl, run before by eco/skew.sh);
# scan inputs timed for hold as shift mode times them, their setup cut in this session only, since
# shift mode times it at 10 ns
read_spef $skew_dir/mended.spef
set ::clock_tree_built 1
read_sdc constraints/creede_dsc_func.sdc
free_scan_enable
unset_case_analysis [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

set regs [port_registers $port_inputs $port_outputs]
set before [skew_status $regs $port_skew_limit]
puts "skew: $corner, the mended database: [format_status $before]"
set hold_floor [expr {min($skew_hold_margin, [dict get $before hold]) - 0.01}]
set setup_floor [expr {min($skew_setup_margin, [dict get $before setup]) - 0.01}]
set swaps_file $skew_dir/swaps.txt
set refused_file $skew_dir/refused.txt
set prior [read_swaps $swaps_file]
set refused {}
foreach name [read_swaps $refused_file] {
  dict set refused $name 1
}
apply_swaps $prior
read_spef $skew_dir/mended.spef
# SKEW_PASSES=0 for a session that only checks the swaps of the sessions before, empty for the settings
set passes $skew_passes
if {[info exists ::env(SKEW_PASSES)] && $::env(SKEW_PASSES) ne ""} {
  set passes $::env(SKEW_PASSES)
}
# the launch clocks of failing setup paths first, then the port registers, with the launch swaps among
# the ones already applied
lassign [advance_launches [expr {$passes == 0 ? 0 : $skew_launch_passes}] $refused $hold_floor $setup_floor \
  $banned $skew_dir/mended.spef $corner] launched refused
set prior [concat $prior $launched]
lassign [advance_port_clocks $regs $prior $refused $port_skew_limit $skew_margin $passes $hold_floor \
  $setup_floor $banned $skew_dir/mended.spef $corner] swaps refused
set after [skew_status $regs $port_skew_limit]
puts "skew: $corner after the passes: [format_status $after]"
foreach {file names} [list $swaps_file $swaps $refused_file [dict keys $refused]] {
  set h [open $file w]
  puts -nonewline $h [join $names \n]
  close $h
}
set h [open $skew_dir/status_$corner.txt a]
puts $h "before [format_status $before]"
puts $h "after [format_status $after]"
puts $h "swaps [llength $swaps] ([llength $prior] from the sessions before), [dict size $refused] buffers refused"
close $h
