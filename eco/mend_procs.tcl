# procedures of the mend after a repair round's route (eco/mend.tcl)

# the SLVT view of each LVT cell on setup paths under the margin, at most paths of them, in a session that
# loads SS alone (eco/mend_decide.tcl): the same layout and pins, so no placement or wire changes;
# sequential cells stay, since their SLVT views are never read (and the kit update bans them); banned holds
# the names that may not be used. Each swap is recorded (record_change). A swap leaves the estimator
# inconsistent (EST-0104 at the next repair) and the timing without its parasitics, so the caller reads
# them again (read_parasitics)
proc swap_path_vt {margin paths banned} {
  set insts {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || ![string match *dbITerm* $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        continue
      }
      set twin ${base}_ASAP7_75t_SL
      if {![dict exists $banned $twin] && [get_lib_cells -quiet */$twin] ne ""} {
        dict set insts [$inst getName] $twin
      }
    }
  }
  dict for {name twin} $insts {
    record_change [list swap_master $name $twin]
  }
  return [dict size $insts]
}

# the repair round's constraints: scan inputs timed for hold as shift mode times them, their setup cut
# in this session only, since shift mode times it at 10 ns
proc read_round_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/creede_dsc_func.sdc
  free_scan_enable
  unset_case_analysis [get_ports scan_in*]
  set_false_path -setup -from [get_ports scan_in*]
}

# the changes that an earlier decision session of this mend judged on the wires they add and rejected
# (reject_change), each a kind and a key, read from file at a session's start; a session that rejects a
# change ends with exit code 3, and eco/mend.sh runs it again, so that no session keeps a change made
# after one that it rejects
set mend_rejected {}
set mend_new_rejections 0
proc read_rejected {file} {
  set ::mend_rejected {}
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line eq ""} {
        continue
      }
      if {[llength $line] != 2} {
        error "mend: unreadable line in $file: $line"
      }
      dict set ::mend_rejected $line 1
    }
    close $handle
  }
  return [dict size $::mend_rejected]
}

proc is_rejected {kind key} {
  return [dict exists $::mend_rejected [list $kind $key]]
}

proc reject_change {file kind key why} {
  set handle [open $file a]
  puts $handle [list $kind $key]
  close $handle
  dict set ::mend_rejected [list $kind $key] 1
  incr ::mend_new_rejections
  puts "mend: rejected $kind $key: $why"
}

# the end of a decision session that rejected changes: exit code 3, its changes not written
proc end_if_rejected {} {
  if {$::mend_new_rejections} {
    puts "mend: $::mend_new_rejections changes rejected; the session runs again without them"
    exit 3
  }
}

# the mend's changes, each a command of this file's that the decision sessions run as they choose it and
# write to a file (write_changes), which eco/mend.tcl replays in the same order on the routed database
set mend_changes {}
proc record_change {command} {
  lappend ::mend_changes $command
  uplevel #0 $command
}

# a step of the replay that makes no change: the placement estimate again, which a swap of masters leaves
# inconsistent for the next insertion (EST-0104); the decision session has read its parasitics there
proc refresh_estimate {} {
  estimate_parasitics -placement
}

proc note_refresh {} {
  lappend ::mend_changes [list refresh_estimate]
}

proc write_changes {file} {
  set handle [open $file w]
  foreach command $::mend_changes {
    puts $handle $command
  }
  close $handle
  puts "mend: [llength $::mend_changes] changes written to $file"
}

# each instance's master, to find the cells that a repair resized
proc inst_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# the cells whose master changed since masters (inst_masters), recorded as swaps that are already made;
# a repair that only resizes leaves no other change
proc record_resized {masters} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      error "mend: $name was added by a repair that should only resize"
    }
    if {[dict get $masters $name] ne $master} {
      lappend ::mend_changes [list swap_master $name $master]
      incr count
    }
  }
  if {[llength [[ord::get_db_block] getInsts]] != [dict size $masters]} {
    error "mend: a repair that should only resize removed cells"
  }
  return $count
}

# a cell's master, by the database names of the cell and the master: its other threshold voltage, with the
# same layout, or another size, which the legalization may move
proc swap_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set view [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $view eq "NULL"} {
    error "mend: no instance $name or no master $master"
  }
  $inst swapMaster $view
}

# a buffer of cell before the pin (its database name) at (x, y) um, named name, driving the net name_net
proc buffer_pin {cell pin x y name} {
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "mend: pin $pin not found"
  }
  insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] -buffer_name $name -net_name ${name}_net
}

# a delay cell before the pin (its database name), left where the legalization puts it
proc delay_pin {cell pin name} {
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "mend: pin $pin not found"
  }
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name $name -net_name ${name}_net
}

# the database name of a timing pin, or "" for a port
proc db_pin_name {pin} {
  if {[catch {sta::sta_to_db_pin $pin} iterm] || ![string match *dbITerm* $iterm]} {
    return ""
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# an instance name that the block does not hold yet: base, or base with the first free count
proc free_inst_name {base} {
  set block [ord::get_db_block]
  set name $base
  set count 1
  while {[$block findInst $name] ne "NULL"} {
    set name ${base}_[incr count]
  }
  return $name
}

# the extraction in spef at the corners named, or at the one corner of a session that loads one (corners
# empty); reading it drops the placement estimate made first, so nets that it does not name, the mend's new
# nets among them, are timed with their pins' load and no wire (mend-b)
proc read_parasitics {spef {corners {ss ff}}} {
  estimate_parasitics -placement
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# the names of the nets whose pins changed since signatures (net_signatures), the new nets among them
proc changed_nets {signatures} {
  set nets {}
  dict for {name signature} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
      lappend nets $name
    }
  }
  return $nets
}

# the extraction in spef for the nets that the changes left alone and the placement estimate for the nets
# whose pins changed since signatures (net_signatures), the new nets among them, merged by eco/spef_merge.py
# in dir, in a session that loads one corner: a change is judged with the wires it adds, where the
# extraction alone gives its new nets none (mend-i kept a buffer on axi_wready's wire that its session
# read 37.5 ps kinder than the path before it and that made the routed path 20 ps slower)
proc read_with_wires {spef signatures dir} {
  set nets [changed_nets $signatures]
  if {![llength $nets]} {
    read_parasitics $spef {}
    return
  }
  estimate_parasitics -placement -spef_file $dir/estimate.spef
  set handle [open $dir/estimate_nets.txt w]
  puts $handle [join $nets \n]
  close $handle
  puts [exec python3 eco/spef_merge.py $spef $dir/estimate.spef $dir/estimate_nets.txt $dir/merged.spef]
  read_parasitics $dir/merged.spef {}
}

# legalize with every unchanged cell locked, so that only new and resized cells move, and give the
# locked cells their status back; statuses is placement_statuses from before the changes
proc legalize_changed {statuses} {
  set block [ord::get_db_block]
  set locked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      lassign [dict get $statuses $name] footprint location status
      if {$footprint eq [cell_footprint [[$inst getMaster] getName]] && $location eq [$inst getLocation]
          && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $statuses $name] 2]
    }
  }
  check_placement -verbose
  puts "mend: legalized with $locked unchanged cells locked"
}

# destroy the wire of every net whose pins changed since signatures (net_signatures) and return their names
proc free_changed_nets {signatures} {
  set block [ord::get_db_block]
  set freed {}
  dict for {name signature} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend freed $name
    }
  }
  return $freed
}

# destroy the wires of the nets of pins that an earlier attempt's detailed route found without an
# access point (DRT-1231, on nets that the mend did not change); the router prints the names with
# escaped brackets
proc free_access_pin_nets {file} {
  set block [ord::get_db_block]
  set freed {}
  set handle [open $file]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  foreach name $pins {
    if {$name eq ""} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "mend: pin $name of an earlier attempt not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend freed [$net getName]
  }
  return $freed
}

# the violations that the detailed route's report lists; a route that left none and no unrouted net
# writes the database, any other writes it under the failed name, so that it can be read, and stops
proc write_if_routed {drc_report routed failed} {
  if {![file exists $drc_report]} {
    error "mend: the detailed route stopped without its report"
  }
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type:} [read $handle]]]
  close $handle
  puts "mend: $violations violations after the route"
  if {$violations > 0} {
    write_db $failed
    error "mend: $violations violations left ($drc_report)"
  }
  if {![design_is_routed -verbose]} {
    write_db $failed
    error "mend: nets are left unrouted"
  }
  write_db $routed
}

# destroy the wires of the signal nets (clock nets excepted) on every standard cell within halo (um) of
# a new, moved or resized cell: the detailed router finds access points only for pins without a wire, and the
# iterations that repair violations around a changed cell route such neighbours again (repair-h and
# repair-i stopped there on DRT-1231); statuses is placement_statuses from before the changes
proc free_neighbour_nets {statuses halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($halo * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid {}
  set changed {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / $bucket}]
    set x1 [expr {[$box xMax] / $bucket}]
    set y0 [expr {[$box yMin] / $bucket}]
    set y1 [expr {[$box yMax] / $bucket}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict lappend grid $x,$y $inst
      }
    }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $statuses $name]} {
      lappend changed $inst
    } else {
      lassign [dict get $statuses $name] footprint location
      if {$footprint ne [cell_footprint $master] || $location ne [$inst getLocation]} {
        lappend changed $inst
      }
    }
  }
  set nets {}
  foreach inst $changed {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $reach}]
    set xh [expr {[$box xMax] + $reach}]
    set yl [expr {[$box yMin] - $reach}]
    set yh [expr {[$box yMax] + $reach}]
    for {set x [expr {$xl / $bucket}]} {$x <= $xh / $bucket} {incr x} {
      for {set y [expr {$yl / $bucket}]} {$y <= $yh / $bucket} {incr y} {
        if {![dict exists $grid $x,$y]} {
          continue
        }
        foreach other [dict get $grid $x,$y] {
          if {[[$other getMaster] isBlock]} {
            continue
          }
          set b [$other getBBox]
          if {[$b xMax] < $xl || [$b xMin] > $xh || [$b yMax] < $yl || [$b yMin] > $yh} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  set freed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "mend: [llength $changed] changed cells; wires of $freed neighbouring nets destroyed"
  return [dict keys $nets]
}

# a buffer of the given cell before each load pin of a setup path under the margin whose wire from its
# driver takes more than wire_delay (ps) on the extraction, placed midway between the driver's cell and the
# load's cell, at most most of them, in a session that loads SS alone: a long wire's slew at the load slows
# the load's cell as well, and swaps keep both. Each buffer is recorded (record_change). The parasitics are
# stale afterwards, so the caller reads them again
proc buffer_long_wires {margin wire_delay paths most cell} {
  set loads {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    set driver ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[catch {sta::sta_to_db_pin $pin} iterm] || ![string match *dbITerm* $iterm]} {
        set driver ""
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [list $iterm $arrival]
        continue
      }
      if {$driver ne "" && [$iterm getIoType] eq "INPUT" && [dict size $loads] < $most
          && $arrival - [lindex $driver 1] > $wire_delay && ![dict exists $loads [get_full_name $pin]]
          && ![is_rejected wire [db_pin_name $pin]]} {
        dict set loads [get_full_name $pin] [list [db_pin_name $pin] [lindex $driver 0] $iterm \
          [expr {$arrival - [lindex $driver 1]}]]
      }
      set driver ""
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the slack through each load pin before its buffer, once the paths above are no longer read, since a
  # timing query frees the paths of the one before
  dict for {name load} $loads {
    dict lappend loads $name [slack_through [lindex $load 0]]
  }
  set buffers {}
  dict for {name load} $loads {
    lassign $load pin from to wire before
    set a [[$from getInst] getBBox]
    set b [[$to getInst] getBBox]
    set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $dbu}]
    set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $dbu}]
    set buffer [free_inst_name [regsub -all {[.\[\]/\\]} $name _]_wire]
    record_change [list buffer_pin $cell $pin [format %.3f $x] [format %.3f $y] $buffer]
    puts [format "mend: %s before %s, whose wire from %s took %.1f ps, at (%.1f, %.1f) um" $cell $name \
      [[$from getInst] getName] $wire $x $y]
    lappend buffers [list $pin $before]
  }
  return $buffers
}

# the worst setup slack of the paths through a pin (its database name)
proc slack_through {pin} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# the wire buffers of buffer_long_wires (each its load pin and the slack through it before), judged on the
# parasitics with their wires (read_with_wires): a buffer that gained less than gain (ps) through its load
# pin is rejected (reject_change); returns how many
proc judge_wire_buffers {gain file buffers} {
  set rejected 0
  foreach buffer $buffers {
    lassign $buffer pin before
    set after [slack_through $pin]
    if {$after < $before + $gain} {
      reject_change $file wire $pin [format "slack through it %.1f ps before the buffer, %.1f ps with its wires" \
        $before $after]
      incr rejected
    } else {
      puts [format "mend: buffer before %s kept: slack through it %.1f ps before, %.1f ps with its wires" \
        $pin $before $after]
    }
  }
  return $rejected
}

# useful skew at a clock gate whose enable misses setup under the margin, in a session that loads SS alone:
# a delay cell on the gate's clock input, one at a time, while the paths that the gate's registers launch
# keep more than the cell's delay (first taken as guess, then as measured) above the enable's slack, so
# that the worse of the two improves, at most most cells a gate. Each cell is recorded (record_change).
# The gate's registers then capture later, which the hold session sees, and any of them that is a port
# register arrives later, which the port register step sees
proc delay_enable_gates {margin cell guess most spef signatures dir file} {
  set block [ord::get_db_block]
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    if {[catch {sta::sta_to_db_pin [get_property $path endpoint]} iterm] || ![string match *dbITerm* $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $gates [$inst getName]]
        && ![is_rejected gate [$inst getName]]} {
      dict set gates [$inst getName] [list [get_property $path endpoint] [get_property $path slack]]
    }
  }
  set delayed 0
  dict for {name found} $gates {
    lassign $found enable_pin enable
    set gate [$block findInst $name]
    set registers [gate_registers $gate]
    set cells [register_cells $registers]
    if {![llength $registers] || [llength $cells] != [llength $registers]} {
      puts "mend: $name has [llength $registers] registers, [llength $cells] found by name; left alone"
      continue
    }
    set launch [worst_launch $cells]
    set gain $guess
    set count 0
    while {$enable < $margin && $launch - $gain > $enable && $count < $most} {
      set delay [free_inst_name [regsub -all {[.\[\]\\]} $name _]_enable_skew]
      record_change [list delay_pin $cell $name/CLK $delay]
      incr count
      set before $enable
      set worse [expr {min($enable, $launch)}]
      read_with_wires $spef $signatures $dir
      set enable [get_property [lindex [find_timing_paths -to $enable_pin -path_delay max -group_path_count 1] 0] slack]
      set launch [worst_launch $cells]
      if {min($enable, $launch) <= $worse} {
        reject_change $file gate $name [format "with its wires the delay cell left the enable at %.1f ps and the\
          launches at %.1f ps, the worse of the two %.1f ps before it" $enable $launch $worse]
        return $delayed
      }
      set gain [expr {max($enable - $before, 1.0)}]
    }
    if {$count} {
      puts [format "mend: %s delayed by %d %s, enable %.1f ps, worst launch of its %d registers %.1f ps" \
        $name $count $cell $enable [llength $registers] $launch]
      incr delayed
    }
  }
  return $delayed
}

# worst setup slack of the paths that the register cells launch
proc worst_launch {cells} {
  set path [lindex [find_timing_paths -from $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# the worst setup slack of the session's one corner
proc worst_setup {} {
  return [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
}

# up to rounds rounds of a change at SS (body, run in the caller, returns how many it made or a list of
# them), each followed by the parasitics with the changes' wires (read_with_wires), until a round makes
# none; judge, where given, is run in the caller with the list appended and returns how many changes it
# rejected, which ends the rounds; what names the changes in the log
proc setup_rounds {rounds spef signatures dir what body {judge {}}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set made [uplevel 1 $body]
    set count [llength $made]
    if {[string is integer -strict $made]} {
      set count $made
    }
    if {!$count} {
      break
    }
    read_with_wires $spef $signatures $dir
    if {$judge ne "" && [uplevel 1 [list {*}$judge $made]]} {
      return
    }
    puts [format "mend: round %d, %d %s; worst setup at SS %.1f ps" $round $count $what [worst_setup]]
  }
}

# the setup slack at SS of every endpoint pin under limit (ps), by database name, written one a line, in a
# session that loads SS alone; ports are left out, since the hold mend gives them no cell
proc write_setup_room {file limit} {
  set handle [open $file w]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack] {
    set name [db_pin_name [get_property $path endpoint]]
    if {$name ne ""} {
      puts $handle [list $name [get_property $path slack]]
      incr count
    }
  }
  close $handle
  puts "mend: setup slack at SS of $count endpoints under $limit ps written to $file"
}

proc read_setup_room {file} {
  set room {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "mend: unreadable line in $file: $line"
    }
    dict set room {*}$line
  }
  close $handle
  return $room
}

# hold, in a session that loads FF alone: a delay cell on each endpoint pin under the margin at FF whose
# setup slack at SS (room, from write_setup_room; an endpoint not listed has at least listed_limit) keeps
# needed ps, worst first, at most most of them; each cell is taken to cost its endpoint guess ps of setup at
# SS, so that a later pass on the same endpoint sees less room. Each cell is recorded (record_change), and
# the room left is returned
proc mend_hold_by_room {cell margin needed most room listed_limit guess} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count $most -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    lappend pins [get_property $path endpoint]
  }
  set mended 0
  set skipped 0
  foreach pin $pins {
    set name [db_pin_name $pin]
    if {$name eq "" || ![llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
      incr skipped
      continue
    }
    set setup [expr {[dict exists $room $name] ? [dict get $room $name] : $listed_limit}]
    if {$setup < $needed || [is_rejected hold $name]} {
      incr skipped
      continue
    }
    dict set room $name [expr {$setup - $guess}]
    set delay [free_inst_name [regsub -all {[.\[\]/\\]} [get_full_name $pin] _]_hold]
    record_change [list delay_pin $cell $name $delay]
    incr mended
  }
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  puts [format "mend: %d hold endpoints within %.0f ps mended with %s, %d left (no room or a port); worst hold at FF %.1f ps" \
    $mended $margin $cell $skipped [get_property $worst slack]]
  return $room
}

# the hold cells of a hold change list (file, written by write_changes), judged at SS on the parasitics with
# their wires (read_with_wires), in a session that has replayed both lists: a cell whose endpoint's setup
# slack is under floor (ps) is rejected (reject_change); returns how many endpoints it looked at
proc judge_hold_cells {file floor rejected} {
  set handle [open $file]
  set endpoints {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[lindex $line 0] eq "delay_pin"} {
      dict set endpoints [lindex $line 2] 1
    }
  }
  close $handle
  foreach pin [dict keys $endpoints] {
    set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -group_path_count 1] 0]
    if {$path ne "" && [get_property $path slack] < $floor} {
      reject_change $rejected hold $pin [format "setup at SS %.1f ps with its hold cells' wires" \
        [get_property $path slack]]
    }
  }
  return [dict size $endpoints]
}
