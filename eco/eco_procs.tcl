# the instance that drives a net, or "" for none
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a master's layout without its threshold voltage: the L, SL and R views of an ASAP7 cell have the same
# size, pins and metal obstructions and differ only in their implant layers, so a swap between them needs
# no new wiring and no legalization
proc cell_footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {_ASAP7_75t} footprint
  return $footprint
}

# each net's pins with their instances' footprints, locations and orientations
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [cell_footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# an allowed cell of the same function as a banned one: the smallest of the same Vt, else the smallest
proc allowed_twin {name banned} {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    error "$name has no Liberty view"
  }
  tee -variable text -quiet [list report_equiv_cells $cell]
  set suffix [lindex [regexp -inline {_ASAP7_75t_[A-Z]+$} $name] 0]
  set candidates {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+_ASAP7_75t_[A-Z]+)\s+([0-9.]+)} $line -> candidate area] && ![dict exists $banned $candidate]} {
      lappend candidates [list [expr {![string match *$suffix $candidate]}] $area $candidate]
    }
  }
  if {![llength $candidates]} {
    error "no allowed cell for $name"
  }
  return [lindex [lsort -index 1 -real [lsort -index 0 -integer $candidates]] 0 2]
}

# the banned instances of the block, by master
proc banned_instances {banned} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
      dict lappend found $master $inst
    }
  }
  return $found
}

# worst slack, failing endpoints and their total by path class, for setup and hold at each corner; a
# session that loads one corner names it in corners and gives scenes 0, and access a appends to the file
proc report_path_classes {file title {corners {ss ff}} {scenes 1} {access w}} {
  set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set registers [all_registers -cells]
  set classes [list \
    reg-to-reg [list -from $registers -to $registers] \
    in-to-reg [list -from [all_inputs] -to $registers] \
    reg-to-out [list -from $registers -to [all_outputs]] \
    in-to-out [list -from [all_inputs] -to [all_outputs]] \
    sram-read [list -from $srams] \
    sram-write [list -to $srams]]
  set handle [open $file $access]
  puts $handle $title
  puts $handle [format "%-6s %-6s %-11s %10s %9s %11s" check corner class worst_ps failing total_ps]
  foreach {check delay} {setup max hold min} {
    foreach corner $corners {
      set scene [expr {$scenes ? [list -scenes $corner] : {}}]
      foreach {class arguments} $classes {
        set paths [find_timing_paths {*}$arguments -path_delay $delay {*}$scene \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
        set worst ""
        set total 0.0
        set endpoints {}
        foreach path $paths {
          set slack [get_property $path slack]
          set endpoint [get_full_name [get_property $path endpoint]]
          if {[dict exists $endpoints $endpoint]} {
            continue
          }
          dict set endpoints $endpoint 1
          set total [expr {$total + $slack}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        if {$worst eq ""} {
          set path [lindex [find_timing_paths {*}$arguments -path_delay $delay {*}$scene -group_path_count 1 \
            -sort_by_slack] 0]
          set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
        }
        set worst [expr {$worst eq "none" ? $worst : [format %.1f $worst]}]
        puts $handle [format "%-6s %-6s %-11s %10s %9d %11.1f" $check $corner $class $worst [dict size $endpoints] $total]
      }
    }
  }
  close $handle
  puts [exec cat $file]
}

# placement status of every instance, to lock the unchanged cells around legalization
proc placement_statuses {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict set statuses [$inst getName] [list [cell_footprint $master] [$inst getLocation] [$inst getPlacementStatus] $master]
  }
  return $statuses
}

# the clock gate that a register's clock comes through, over clock buffers only; "" for an ungated register
proc register_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver getFirstInput] getNet]
  }
}

# the registers below a clock gate, through clock buffers
proc gate_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# worst setup slack at SS of the paths under a slack limit (ps) whose endpoint (side endpoint) or startpoint
# (side startpoint) is a register behind a clock gate: a dict of gate name to slack
proc failing_gates {limit {side endpoint}} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $limit -sort_by_slack] {
    if {[catch {sta::sta_to_db_pin [get_property $path $side]} pin] || ![string match *dbITerm* $pin]} {
      continue
    }
    set gate [register_gate [$pin getInst]]
    if {$gate eq ""} {
      continue
    }
    set name [$gate getName]
    set slack [get_property $path slack]
    if {![dict exists $gates $name] || $slack < [dict get $gates $name]} {
      dict set gates $name $slack
    }
  }
  return $gates
}

# timing cells of registers by their database names, one at a time, since a list of escaped names is read as patterns
proc register_cells {names} {
  set cells {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  return $cells
}

# worst setup slack at SS of the paths that registers launch to registers elsewhere (side -from, count paths
# an endpoint) or capture from registers elsewhere (side -to)
proc own_path_slack {registers side count} {
  set own {}
  foreach name $registers {
    dict set own $name 1
  }
  set far [expr {$side eq "-from" ? "endpoint" : "startpoint"}]
  set worst 1e9
  foreach path [find_timing_paths $side [register_cells $registers] -path_delay max -scenes ss -group_path_count 500 \
                  -endpoint_path_count $count -sort_by_slack] {
    if {![catch {sta::sta_to_db_pin [get_property $path $far]} pin] && [string match *dbITerm* $pin]
        && [dict exists $own [[$pin getInst] getName]]} {
      continue
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# worst setup slack at SS of the paths that the registers below a gate launch to registers elsewhere
proc launch_slack {gate registers} {
  set cells [register_cells $registers]
  if {[llength $registers] == 0 || [llength $cells] != [llength $registers]} {
    puts "eco: [$gate getName] has [llength $registers] registers, [llength $cells] found by name; left alone"
    return -1e9
  }
  return [own_path_slack $registers -from 1]
}

# useful skew: a gate whose registers capture failing paths gets delay cells on its clock input, one at a
# time, while a cell's delay (first taken as the guess, then as measured) leaves the gate's own launches to
# other registers better than its captures, so that the worse of the two always improves, and, with a
# ceiling (ps at SS), while the latest clock arrival at the gate's flip-flops plus the cell's delay at them
# (first the guess, then as the last cell measured) stays at or below it.
# The tree builder takes no latency on pins, so the delay is a cell (insert_buffer -load_pins).
proc delay_capture_gates {cell guess most {limit 0} {ceiling ""}} {
  set block [ord::get_db_block]
  set delayed 0
  set capped 0
  dict for {name capture} [failing_gates $limit] {
    set gate [$block findInst $name]
    set registers [gate_registers $gate]
    set launch [launch_slack $gate $registers]
    set gain $guess
    set step $guess
    set cells 0
    while {$capture < $limit && $launch - $gain > $capture && $cells < $most} {
      if {$ceiling ne ""} {
        set latest [gate_latest_arrival $gate]
        if {$latest + $step > $ceiling} {
          incr capped
          break
        }
      }
      set suffix [regsub -all {[\\.\[\]]} $name _]_skew_$cells
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name/CLK] -buffer_name $suffix -net_name ${suffix}_net
      incr cells
      if {$ceiling ne ""} {
        set step [expr {max([gate_latest_arrival $gate] - $latest, 1.0)}]
      }
      set paths [find_timing_paths -to [register_cells $registers] -path_delay max -scenes ss -group_path_count 1]
      set before $capture
      set capture [get_property [lindex $paths 0] slack]
      set launch [launch_slack $gate $registers]
      set gain [expr {max($capture - $before, 1.0)}]
    }
    if {$cells} {
      puts [format "eco: %s delayed by %d %s, worst capture %.1f ps, worst launch %.1f ps, latest clock %.1f ps" \
        $name $cells $cell $capture $launch [gate_latest_arrival $gate]]
      incr delayed
    }
  }
  if {$ceiling eq ""} {
    puts "eco: $delayed clock gates delayed for useful skew"
  } else {
    puts [format "eco: %d clock gates delayed for useful skew, %d held at the ceiling of %.1f ps" $delayed $capped $ceiling]
  }
}

# latest clock arrival at SS at the flip-flops below a clock gate, through buffers (ps)
proc gate_latest_arrival {gate} {
  set latest -1e9
  foreach iterm [branch_flops $gate] {
    set latest [expr {max($latest, [pin_arrival $iterm])}]
  }
  return $latest
}

# hold repair can stop with endpoints inside its margin (RSZ-0064): each such endpoint at FF whose
# setup slack at SS leaves room gets a delay cell on its own pin, worst first, at most most of them
proc mend_hold_endpoints {cell margin room most} {
  # the endpoints first, since an insertion leaves the paths found before it stale
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count $most -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack] {
    lappend pins [get_property $path endpoint]
  }
  set mended 0
  set skipped 0
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || ![string match *dbITerm* $iterm]} {
      incr skipped
      continue
    }
    set setup [lindex [find_timing_paths -to $pin -path_delay max -scenes ss -group_path_count 1] 0]
    if {$setup eq "" || [get_property $setup slack] < $room} {
      incr skipped
      continue
    }
    set suffix [regsub -all {[.\[\]/\\]} [get_full_name $pin] _]_hold
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $suffix -net_name ${suffix}_net
    incr mended
  }
  set worst [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco: %d hold endpoints within %.0f ps mended with %s, %d left (no room or a port); worst hold at FF %.1f ps" \
    $mended $margin $cell $skipped [get_property $worst slack]]
}

# worst setup slack at SS of the paths that the registers below a gate capture from registers elsewhere
proc capture_slack {registers} {
  return [own_path_slack $registers -to 5]
}

# useful skew on the launch side: a gate whose registers launch failing paths takes its clock one buffer
# higher in the tree (its clock pin moves from the buffer's output net to the buffer's input net), where
# the paths that its registers capture from elsewhere keep more than the buffer's delay above the failing
# launch, so that the worse of the two improves; a buffer that drives the gate alone is left as it is
proc advance_launch_gates {limit} {
  set block [ord::get_db_block]
  set advanced 0
  dict for {name launch} [failing_gates $limit startpoint] {
    set gate [$block findInst $name]
    set clock [$gate findITerm CLK]
    set leaf [$clock getNet]
    set buffer [net_driver $leaf]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]] || [llength [$leaf getITerms]] < 3} {
      continue
    }
    set input [$buffer getFirstInput]
    set in_pin [get_pins -quiet "[$buffer getName]/[[$input getMTerm] getName]"]
    set out_pin ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_pin [get_pins -quiet "[$buffer getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$in_pin eq "" || $out_pin eq ""} {
      continue
    }
    set gain [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
    set registers [gate_registers $gate]
    if {[llength [register_cells $registers]] != [llength $registers] || ![llength $registers]} {
      continue
    }
    set capture [capture_slack $registers]
    if {$capture - $gain <= $launch} {
      puts [format "eco: %s left in place, worst launch %.1f ps, worst capture %.1f ps, buffer %s %.1f ps" \
        $name $launch $capture [$buffer getName] $gain]
      continue
    }
    $clock disconnect
    $clock connect [$input getNet]
    puts [format "eco: %s clocked ahead of %s (%.1f ps), worst launch %.1f ps, worst capture %.1f ps before" \
      $name [$buffer getName] $gain $launch $capture]
    incr advanced
  }
  puts "eco: $advanced clock gates clocked one buffer earlier for useful skew"
  return $advanced
}
