# the mend's choices, one corner a session (eco/mend.sh names it in MEND_CORNER), on the routed database's
# extraction (eco/extract.tcl, run before by eco/mend.sh, names its output frozen.spef):
# - SS: the SLVT swaps and long-wire buffers of setup paths, and delay cells on the clocks of gates whose
#   enables are still short, then the setup slack of every endpoint close to failing, for the hold mend's
#   room
# - FF: the SS session's changes replayed, then the delay cells of hold endpoints
# - SS_CHECK: both sessions' changes replayed at SS; a hold cell that leaves its endpoint's setup under
#   the hold mend's floor is rejected, which sends eco/mend.sh back to the FF session
# One corner a session, as sign-off times them: the interface constraints take their reference register
# from the corners loaded (at_mean_arrival), and with SS and FF together the reference at SS was about 30 ps
# earlier than sign-off's, so that such a session read input paths at SS 30 ps kinder (mend-e). Every
# change is judged on parasitics that give the nets it makes or changes their placement estimate and every
# other net its extraction (read_with_wires); a change rejected there (reject_change) ends the session
# with exit code 3, and eco/mend.sh runs it again without that change. Each session writes its changes as
# commands of eco/mend_procs.tcl (setup_changes.tcl, hold_changes.tcl), which eco/mend.tcl replays in the
# same order on the routed database before its route
set eco_dir $::env(ECO_DIR)
set kit_dir [expr {[info exists ::env(ECO_KIT_DIR)] ? $::env(ECO_KIT_DIR) : ""}]
set session $::env(MEND_CORNER)
set corner [expr {$session eq "SS_CHECK" ? "SS" : $session}]
set mend_dir $eco_dir/mend
set reports $eco_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl
source flow/corner_liberty.tcl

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

read_round_constraints

set label [string tolower $corner]
set spef $mend_dir/frozen.spef
set rejected $mend_dir/rejected.txt
puts "mend: [read_rejected $rejected] changes rejected by earlier sessions of this mend"
set signatures [net_signatures]
read_parasitics $spef {}
if {$session eq "SS"} {
  report_path_classes $reports/mend_before.txt \
    "routed database on the round's extraction, before the mend, one corner a session" $label 0 w
  setup_rounds $mend_swap_rounds $spef $signatures $mend_dir "cells swapped to SLVT" \
    {swap_path_vt $mend_setup_margin $mend_swap_paths $banned}
  note_refresh
  # long wires, in rounds, since a wire that one buffer halves can still be slow
  setup_rounds $mend_wire_rounds $spef $signatures $mend_dir "long wires buffered" \
    {buffer_long_wires $mend_wire_margin $mend_wire_delay $mend_swap_paths $mend_wire_most $mend_wire_cell} \
    [list judge_wire_buffers $mend_wire_gain $rejected]
  end_if_rejected
  # useful skew for the enables of clock gates that are still short
  set delayed [delay_enable_gates $mend_setup_margin $mend_gate_cell $mend_gate_guess $mend_gate_most $spef \
    $signatures $mend_dir $rejected]
  end_if_rejected
  puts [format "mend: %d clock gates delayed for their enables; worst setup at SS %.1f ps" $delayed [worst_setup]]
  write_changes $mend_dir/setup_changes.tcl
  write_setup_room $mend_dir/setup_room.txt $mend_room_listed
  report_path_classes $reports/mend_estimate.txt \
    "mended database, the changed nets on their placement estimate, the others on the round's extraction,\
    one corner a session" $label 0 w
} elseif {$session eq "FF"} {
  report_path_classes $reports/mend_before.txt "at FF, in a session of its own" $label 0 a
  source $mend_dir/setup_changes.tcl
  read_with_wires $spef $signatures $mend_dir
  set room [read_setup_room $mend_dir/setup_room.txt]
  for {set pass 1} {$pass <= $mend_hold_passes} {incr pass} {
    set room [mend_hold_by_room $mend_hold_cell $mend_hold_margin $mend_hold_setup_room $mend_hold_most $room \
      $mend_room_listed $mend_hold_setup_cost]
    read_with_wires $spef $signatures $mend_dir
  }
  write_changes $mend_dir/hold_changes.tcl
  report_path_classes $reports/mend_estimate.txt "at FF, in a session of its own, after the SS session's changes,\
    the changed nets on their placement estimate" $label 0 a
} elseif {$session eq "SS_CHECK"} {
  source $mend_dir/setup_changes.tcl
  source $mend_dir/hold_changes.tcl
  read_with_wires $spef $signatures $mend_dir
  set checked [judge_hold_cells $mend_dir/hold_changes.tcl $mend_hold_setup_floor $rejected]
  end_if_rejected
  puts [format "mend: setup at SS of the %d endpoints given hold cells at least %.0f ps; worst setup at SS %.1f ps" \
    $checked $mend_hold_setup_floor [worst_setup]]
  report_path_classes $reports/mend_check.txt "at SS, in a session of its own, after both sessions' changes,\
    the changed nets on their placement estimate" ss 0 w
} else {
  error "mend: MEND_CORNER is SS, FF or SS_CHECK, not $session"
}
