# procedures of the mend after a repair round's route (eco/mend.tcl)

# the SLVT view of each LVT cell on setup paths under the margin at SS, at most paths of them: the same
# layout and pins, so no placement or wire changes; sequential cells stay, since their SLVT views are
# never read (and the kit update bans them); banned holds the names that may not be used. A swap leaves
# the estimator inconsistent (EST-0104 at the next repair) and the timing without its parasitics, so the
# caller reads them again (read_parasitics)
proc swap_path_vt {margin paths banned} {
  set db [ord::get_db]
  set insts {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $paths -endpoint_path_count 1 \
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
        dict set insts [$inst getName] [list $inst $twin]
      }
    }
  }
  dict for {name swap} $insts {
    lassign $swap inst twin
    $inst swapMaster [$db findMaster $twin]
  }
  return [dict size $insts]
}

# the extraction in spef at both corners; reading it drops the placement estimate made first, so nets that
# it does not name, the mend's new nets among them, are timed with their pins' load and no wire (mend-b)
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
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

# a buffer of the given cell before each load pin of a setup path under the margin at SS whose wire from
# its driver takes more than wire_delay (ps) on the extraction, placed midway between the driver's cell
# and the load's cell, at most most of them: a long wire's slew at the load slows the load's cell as well,
# and swaps keep both. The parasitics are stale afterwards, so the caller reads them again
proc buffer_long_wires {margin wire_delay paths most cell} {
  set loads {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count $paths -endpoint_path_count 1 \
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
          && $arrival - [lindex $driver 1] > $wire_delay && ![dict exists $loads [get_full_name $pin]]} {
        dict set loads [get_full_name $pin] [list $pin [lindex $driver 0] $iterm [expr {$arrival - [lindex $driver 1]}]]
      }
      set driver ""
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name load} $loads {
    lassign $load pin from to wire
    set a [[$from getInst] getBBox]
    set b [[$to getInst] getBBox]
    set x [expr {([$a xMin] + [$a xMax] + [$b xMin] + [$b xMax]) / 4.0 / $dbu}]
    set y [expr {([$a yMin] + [$a yMax] + [$b yMin] + [$b yMax]) / 4.0 / $dbu}]
    set suffix [regsub -all {[.\[\]/\\]} $name _]_wire
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name $suffix -net_name ${suffix}_net
    puts [format "mend: %s before %s, whose wire from %s took %.1f ps, at (%.1f, %.1f) um" $cell $name \
      [[$from getInst] getName] $wire $x $y]
  }
  return [dict size $loads]
}
