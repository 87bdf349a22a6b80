# procedures of the port register step after the mend (eco/skew.tcl, eco/finish.tcl)

# a pin's clock arrival without the derates, as signoff measures a port register's skew: the mean of
# its late and early rising arrivals
proc nominal_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# the buffers on the clock path of a register, clock gate or SRAM, from its leaf up to the clock port,
# through clock gates and delay cells, which are not listed
proc clock_buffers {inst} {
  set buffers {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
  if {$iterm eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|ICG|HB)} [[$driver getMaster] getName]]} {
      break
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
      lappend buffers $driver
    }
    set net [[branch_input $driver] getNet]
  }
  return $buffers
}

# the SLVT view of an LVT cell, or "" where it has none, is banned or is not LVT
proc slvt_view {inst banned} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
    return ""
  }
  set view ${base}_ASAP7_75t_SL
  if {[dict exists $banned $view] || [[ord::get_db] findMaster $view] eq "NULL"} {
    return ""
  }
  return $view
}

# the name of the first of buffers (from the leaf up) with an SLVT view that is not refused, before the
# first that is a key of the dict stop; "" where there is none
proc lowest_swappable {buffers stop refused banned} {
  foreach buffer $buffers {
    set name [$buffer getName]
    if {[dict exists $stop $name]} {
      return ""
    }
    if {![dict exists $refused $name] && [slvt_view $buffer $banned] ne ""} {
      return $name
    }
  }
  return ""
}

# the names that are not keys of the dict refused, in their order
proc not_refused {names refused} {
  set left {}
  foreach name $names {
    if {![dict exists $refused $name]} {
      lappend left $name
    }
  }
  return $left
}

proc read_swaps {file} {
  if {![file exists $file]} {
    return {}
  }
  set h [open $file]
  set names [split [string trim [read $h]] \n]
  close $h
  return [lsearch -all -inline -not -exact $names ""]
}

# each named LVT buffer takes its SLVT view; an error where one has none, since the list was made from the
# same database
proc apply_swaps {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} view]} {
      error "apply_swaps: $name is no LVT instance of the database"
    }
    $inst swapMaster [[ord::get_db] findMaster $view]
  }
}

# the mean clock arrival at the clk flip-flops, the counts of port registers over the limit after and
# before it, the offsets of the latest and earliest port register, all without the derates, and the
# worst setup and hold slack
proc skew_status {regs limit} {
  set mean [mean_clock_arrival clk]
  set late 0
  set early 0
  set latest -1e9
  set earliest 1e9
  foreach inst $regs {
    set offset [expr {[nominal_arrival [$inst findITerm CLK]] - $mean}]
    if {$offset > $limit} {
      incr late
    } elseif {$offset < -$limit} {
      incr early
    }
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
  }
  return [dict create mean $mean late $late early $early latest $latest earliest $earliest \
            setup [worst_slack -max] hold [worst_slack -min]]
}

proc format_status {status} {
  dict with status {
    return [format "mean %.1f ps, %d late and %d early, latest %+.1f ps, earliest %+.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
              $mean $late $early $latest $earliest $setup $hold]
  }
}

# the instances of the registers at the ends of the paths under slack in one check (min or max): their
# start points for hold, since an earlier launch clock takes hold slack, their end points for setup
proc register_ends {delay slack} {
  set ends {}
  set side [expr {$delay eq "min" ? "startpoint" : "endpoint"}]
  foreach path [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 10000 -endpoint_path_count 1] {
    if {![catch {sta::sta_to_db_pin [get_property $path $side]} iterm] && [string match *dbITerm* $iterm]} {
      dict set ends [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  return [dict values $ends]
}

# swaps among the named ones on the launch clock path of a hold endpoint under hold_floor, or on the
# capture clock path of a setup endpoint under setup_floor, are taken back, the one nearest the root
# first, until no endpoint under its floor has one left; returns their names
proc take_back {names hold_floor setup_floor spef} {
  set swapped {}
  foreach name $names {
    dict set swapped $name 1
  }
  set back {}
  while {1} {
    set round {}
    foreach {delay floor} [list min $hold_floor max $setup_floor] {
      foreach inst [register_ends $delay $floor] {
        set top ""
        foreach buffer [clock_buffers $inst] {
          if {[dict exists $swapped [$buffer getName]] && ![dict exists $back [$buffer getName]]} {
            set top $buffer
          }
        }
        if {$top ne "" && ![dict exists $round [$top getName]]} {
          dict set round [$top getName] $top
          puts "skew: [$top getName] taken back for the $delay check of [$inst getName]"
        }
      }
    }
    if {![dict size $round]} {
      break
    }
    dict for {name inst} $round {
      regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} view
      $inst swapMaster [[ord::get_db] findMaster $view]
      dict set back $name 1
    }
    read_spef $spef
  }
  return [dict keys $back]
}

# for each hold endpoint under hold_floor whose launch clock path holds one of the named swaps, the
# lowest LVT buffer of the capture clock path below the part that it shares with the launch path, not
# refused, takes its SLVT view too, which gives back what the earlier launch took; in the same way the
# launch clock of each setup endpoint under setup_floor whose capture clock path holds one; returns the
# names swapped
proc advance_other_sides {names refused hold_floor setup_floor banned spef} {
  set swapped {}
  foreach name $names {
    dict set swapped $name 1
  }
  set advanced {}
  foreach {delay floor moved_side other_side} [list min $hold_floor startpoint endpoint max $setup_floor endpoint startpoint] {
    foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 10000 -endpoint_path_count 1] {
      if {[catch {sta::sta_to_db_pin [get_property $path $moved_side]} moved] || ![string match *dbITerm* $moved]
          || [catch {sta::sta_to_db_pin [get_property $path $other_side]} other] || ![string match *dbITerm* $other]} {
        continue
      }
      set shared {}
      set hit 0
      foreach buffer [clock_buffers [$moved getInst]] {
        dict set shared [$buffer getName] 1
        if {[dict exists $swapped [$buffer getName]]} {
          set hit 1
        }
      }
      if {!$hit} {
        continue
      }
      foreach buffer [clock_buffers [$other getInst]] {
        set name [$buffer getName]
        if {[dict exists $shared $name] || [dict exists $advanced $name]} {
          break
        }
        if {![dict exists $refused $name] && [slvt_view $buffer $banned] ne ""} {
          dict set advanced $name 1
          puts "skew: $name advanced for the $delay check of [[$other getInst] getName]"
          break
        }
      }
    }
  }
  apply_swaps [dict keys $advanced]
  if {[dict size $advanced]} {
    read_spef $spef
  }
  return [dict keys $advanced]
}

# in each pass, every port register more than limit less margin after the flip-flops' mean gives the
# lowest LVT clock buffer of its path that is not refused its SLVT view, and the endpoints that those
# swaps take under a floor get the other end's clock advanced (advance_other_sides). The same is done
# once before the first pass for the swaps of the corners before (prior, already applied). A swap that
# then still leaves a hold or setup endpoint under its floor is taken back and refused; the floors are the margins, or the worst
# slack of the mended database at this corner where that is lower; refused is a dict of the buffers
# refused at the corners before. Returns the swaps kept, prior ones included, and the dict of refused
# buffers
proc advance_port_clocks {regs prior refused limit margin passes hold_floor setup_floor banned spef corner} {
  set advanced [advance_other_sides $prior $refused $hold_floor $setup_floor $banned $spef]
  set back [take_back [concat $prior $advanced] $hold_floor $setup_floor $spef]
  foreach name $back {
    dict set refused $name 1
  }
  set kept [not_refused [concat $prior $advanced] $refused]
  puts "skew: $corner, [llength $advanced] buffers advanced and [llength $back] swaps taken back after the\
    [llength $prior] earlier ones: [format_status [skew_status $regs $limit]]"
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set mean [mean_clock_arrival clk]
    set picks {}
    foreach inst $regs {
      if {[nominal_arrival [$inst findITerm CLK]] - $mean <= $limit - $margin} {
        continue
      }
      set name [lowest_swappable [clock_buffers $inst] $picks $refused $banned]
      if {$name ne ""} {
        dict set picks $name 1
      }
    }
    if {![dict size $picks]} {
      break
    }
    apply_swaps [dict keys $picks]
    read_spef $spef
    set advanced [advance_other_sides [dict keys $picks] $refused $hold_floor $setup_floor $banned $spef]
    set back [take_back [concat [dict keys $picks] $advanced] $hold_floor $setup_floor $spef]
    foreach name $back {
      dict set refused $name 1
    }
    set kept [not_refused [concat $kept [dict keys $picks] $advanced] $refused]
    puts "skew: $corner pass $pass, [dict size $picks] swapped, [llength $advanced] other buffers advanced,\
      [llength $back] taken back: [format_status [skew_status $regs $limit]]"
  }
  return [list $kept $refused]
}

# the launch side of the setup paths under 0 at this corner, before the port register passes: for each
# failing path from a register or an SRAM, up to 20 an endpoint since several SRAMs reach the same
# registers, the lowest LVT buffer of its launch clock path below the part that it shares with the
# capture clock path, not refused, takes its SLVT view, in at most passes passes; a swap that leaves an
# endpoint under its floor is taken back and refused (take_back). Returns the swaps kept and the dict of
# refused buffers
proc advance_launches {passes refused hold_floor setup_floor banned spef corner} {
  set kept {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set picks {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 20] {
      if {[catch {sta::sta_to_db_pin [get_property $path startpoint]} launch] || ![string match *dbITerm* $launch]} {
        continue
      }
      set shared {}
      if {![catch {sta::sta_to_db_pin [get_property $path endpoint]} capture] && [string match *dbITerm* $capture]} {
        foreach buffer [clock_buffers [$capture getInst]] {
          dict set shared [$buffer getName] 1
        }
      }
      set name [lowest_swappable [clock_buffers [$launch getInst]] [dict merge $shared $picks] $refused $banned]
      if {$name ne ""} {
        dict set picks $name 1
      }
    }
    if {![dict size $picks]} {
      break
    }
    apply_swaps [dict keys $picks]
    read_spef $spef
    set back [take_back [dict keys $picks] $hold_floor $setup_floor $spef]
    foreach name $back {
      dict set refused $name 1
    }
    set kept [not_refused [concat $kept [dict keys $picks]] $refused]
    puts "skew: $corner launch pass $pass, [dict size $picks] swapped, [llength $back] taken back: worst setup\
      [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
  }
  return [list $kept $refused]
}
