# procedures the clock tree, routing and finishing stages share

# takes each SRAM's clock pin off its net and returns {instance-name pin-name} pairs
proc disconnect_sram_clocks {masters pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "SRAM [$inst getName] has no net on $pin"
    }
    $iterm disconnect
    lappend pins [list [$inst getName] $pin]
  }
  if {![llength $pins]} {
    error "no SRAM found among $masters"
  }
  return $pins
}

# the clock port behind a clock net, through buffers and inverters only; empty behind a clock gate
proc clock_root_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
}

# the output net of a clock buffer
proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the buffers, inverters and delay cells of the clock trees, held or freed for the data-path repairs:
# a faster view that setup repair gave to ten buffers near the root moved part of the tree 20 to 35 ps
# earlier than the mean the tree stage had set (relayout-b), so the repairs leave them as built
proc hold_clock_buffers {hold} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [buffer_output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    $inst setDoNotTouch $hold
    incr count
  }
  puts [format "clock buffers %s for the repairs: %d" [expr {$hold ? "held" : "freed"}] $count]
  if {$count == 0} {
    error "no clock buffer found"
  }
}

# the input net of a buffer
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock gates reached from a clock port through buffers only
proc clock_gates {port} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_root_port $net] eq $port} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# places an instance with its centre at the centre of the instances of some pins
proc place_among {inst iterms} {
  set xs [lmap iterm $iterms {lindex [inst_center [$iterm getInst]] 0}]
  set ys [lmap iterm $iterms {lindex [inst_center [$iterm getInst]] 1}]
  set box [$inst getBBox]
  $inst setLocation [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs]) - [$box getDX] / 2}] \
    [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys]) - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
}

# a gate whose registers spread further than width along either side is copied, one copy for each
# band of that width along the longer side; each band's registers move to their own copy, and the
# gate and its copies are placed among their own registers
proc split_wide_gates {gates width} {
  set block [ord::get_db_block]
  set result {}
  foreach gate $gates {
    lappend result $gate
    set loads [gate_loads $gate]
    set xs [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [inst_center [$iterm getInst]] 1}]
    set width_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set width_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {int(ceil(double(max($width_x, $width_y)) / [ord::microns_to_dbu $width]))}]
    if {$parts < 2} {
      continue
    }
    set axis [expr {$width_x >= $width_y ? 0 : 1}]
    set order [lmap pair [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [inst_center [$iterm getInst]] $axis]}]] {lindex $pair 0}]
    set size [expr {int(ceil(double([llength $order]) / $parts))}]
    set output [[$gate findITerm GCLK] getNet]
    for {set part 0} {$part < $parts} {incr part} {
      set band [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {$part == 0} {
        place_among $gate $band
        continue
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
      set net [odb::dbNet_create $block "[$output getName]_part$part"]
      $net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq "GCLK"} {
          [$copy findITerm $name] connect $net
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$copy findITerm $name] connect [$iterm getNet]
        }
      }
      foreach iterm $band {
        $iterm disconnect
        $iterm connect $net
      }
      place_among $copy $band
      lappend result $copy
    }
    puts "CTS: [$gate getName] split in $parts for [llength $loads] registers over [expr {max($width_x, $width_y) / 1000}] um"
  }
  return $result
}

# the leaf buffers of the ungated tree of a clock port
proc ungated_leaves {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [buffer_output_net $inst]
    if {$net eq "NULL" || [clock_root_port $net] ne $port} {
      continue
    }
    # leaves of the clock gates' own tree arrive about 90 ps early
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer of the ungated $port tree"
  }
  return $leaves
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nets above the leaf nearest to a point, parent first, up to levels of them
proc feed_nets {leaves x y levels} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [inst_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set nets {}
  set buffer $best
  while {[llength $nets] < $levels} {
    set net [buffer_input_net $buffer]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    lappend nets [list $net $driver]
    set buffer $driver
  }
  return $nets
}

# a string of buffers from beside a feed net's driver to an SRAM clock pin, no wire between them longer
# than spacing; returns the buffers and nets made
proc build_sram_chain {iterm feed driver buffer_master spacing prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_x [[[$iterm getInst] getBBox] xMin]
  lassign [inst_center $driver] from_x from_y
  set to_x [expr {$macro_x - [ord::microns_to_dbu 3.0]}]
  set to_y $pin_y
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing])))}]
  set made {}
  set previous $feed
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $previous
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $net
    set previous $net
  }
  $iterm connect $previous
  return $made
}

proc destroy_sram_chain {iterm made} {
  $iterm disconnect
  foreach {buffer net} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# mean arrival at the flip-flops of a clock, at the setup corner
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# the lead of an SRAM: that of the first pattern of leads, a list of instance pattern and lead (ps), that its name matches
proc sram_lead {name leads} {
  foreach {pattern lead} $leads {
    if {[string match $pattern $name]} {
      return $lead
    }
  }
  error "SRAM $name matches no pattern of the SRAM clock leads"
}

# how far an SRAM clock arrival lies from its target, for the choice of a level: an arrival later than
# the target by more than tolerance, or earlier than floor, counts 1000 ps more, so that a level inside
# that window is taken before any outside it
proc sram_level_score {arrival target tolerance floor} {
  set score [expr {abs($arrival - $target)}]
  if {$arrival > $target + $tolerance || $arrival < $floor} {
    set score [expr {$score + 1000.0}]
  }
  return $score
}

# hangs each SRAM clock pin on the ungated register tree by a string of buffers, fed from the level
# above the nearest leaf whose arrival at the pin comes closest to the flip-flops' mean less the SRAM's lead
proc hang_sram_clocks {pins port buffer_master spacing levels leads tolerance most_lead} {
  set block [ord::get_db_block]
  set leaves [ungated_leaves $port]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_register_arrival $port]
  set floor [expr {$mean - $most_lead}]
  set targets {}
  foreach pair $pins {
    set name [lindex $pair 0]
    set lead [sram_lead $name $leads]
    dict set targets $name [expr {$mean - $lead}]
    puts [format "CTS: %s clock target %.1f ps, %d ps before the flip-flops' mean" $name [dict get $targets $name] $lead]
  }

  set choices {}
  foreach pair $pins {
    lassign $pair name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [inst_center [$block findInst $name]] x y
    dict set choices $name [feed_nets $leaves $x $y $levels]
  }

  # each level in turn for every pin, then each pin on the level that comes closest inside its window, from
  # most_lead (ps) before the flip-flops' mean to tolerance (ps) after its target, or closest of all
  set arrivals {}
  set chains {}
  for {set level 0} {$level < $levels} {incr level} {
    set built {}
    foreach pair $pins {
      lassign $pair name pin
      set nets [dict get $choices $name]
      if {$level >= [llength $nets]} {
        continue
      }
      lassign [lindex $nets $level] feed driver
      set iterm [[$block findInst $name] findITerm $pin]
      set prefix "sram_clkbuf_[regsub -all {[.\[\]]} $name _]"
      dict set built $name [build_sram_chain $iterm $feed $driver $buffer_master $spacing $prefix]
    }
    estimate_parasitics -placement
    dict for {name made} $built {
      set arrival [get_property [get_pins $name/[lindex [lindex $pins 0] 1]] arrival_max_rise]
      dict set arrivals $name $level $arrival
      destroy_sram_chain [[$block findInst $name] findITerm [lindex [lindex $pins 0] 1]] $made
    }
  }

  foreach pair $pins {
    lassign $pair name pin
    set best_level 0
    set target [dict get $targets $name]
    dict for {level arrival} [dict get $arrivals $name] {
      if {[sram_level_score $arrival $target $tolerance $floor]
          < [sram_level_score [dict get $arrivals $name $best_level] $target $tolerance $floor]} {
        set best_level $level
      }
    }
    lassign [lindex [dict get $choices $name] $best_level] feed driver
    set iterm [[$block findInst $name] findITerm $pin]
    set prefix "sram_clkbuf_[regsub -all {[.\[\]]} $name _]"
    set made [build_sram_chain $iterm $feed $driver $buffer_master $spacing $prefix]
    dict set chains $name [list $best_level $made]
    puts [format "CTS: %s/%s fed from %s (%d levels above the leaf), %d buffers, %.1f ps" $name $pin \
      [$feed getName] [expr {$best_level + 1}] [expr {[llength $made] / 2}] [dict get $arrivals $name $best_level]]
  }
  estimate_parasitics -placement

  # with every chain built the arrivals differ from those measured a level at a time (by up to 35.6 ps on
  # the tree of cts-t): an SRAM outside its window tries each level again alone, with the other chains in
  # place, and keeps the best
  foreach pair $pins {
    lassign $pair name pin
    set target [dict get $targets $name]
    set iterm [[$block findInst $name] findITerm $pin]
    set arrival [get_property [get_pins $name/$pin] arrival_max_rise]
    if {$arrival <= $target + $tolerance && $arrival >= $floor} {
      continue
    }
    lassign [dict get $chains $name] best_level made
    set best_arrival $arrival
    set prefix "sram_clkbuf_[regsub -all {[.\[\]]} $name _]"
    set nets [dict get $choices $name]
    for {set level 0} {$level < [llength $nets]} {incr level} {
      if {$level == $best_level} {
        continue
      }
      destroy_sram_chain $iterm $made
      lassign [lindex $nets $level] feed driver
      set made [build_sram_chain $iterm $feed $driver $buffer_master $spacing $prefix]
      estimate_parasitics -placement
      set trial [get_property [get_pins $name/$pin] arrival_max_rise]
      if {[sram_level_score $trial $target $tolerance $floor]
          < [sram_level_score $best_arrival $target $tolerance $floor]} {
        set best_level $level
        set best_arrival $trial
      } else {
        destroy_sram_chain $iterm $made
        lassign [lindex $nets $best_level] feed driver
        set made [build_sram_chain $iterm $feed $driver $buffer_master $spacing $prefix]
      }
    }
    estimate_parasitics -placement
    set final [get_property [get_pins $name/$pin] arrival_max_rise]
    puts [format "CTS: %s/%s at %.1f ps with every chain built, target %.1f; now %d levels above the leaf, %.1f ps" \
      $name $pin $arrival $target [expr {$best_level + 1}] $final]
  }
}

# the nets above a clock net, parent first, up to levels of them, each with its driving buffer
proc tree_feeds {net levels} {
  set feeds {}
  while {[llength $feeds] < $levels} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      break
    }
    set net [buffer_input_net $driver]
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![regexp {^(BUF|INV|CKINV)} [[$parent getMaster] getName]]} {
      break
    }
    lappend feeds [list $net $parent]
  }
  return $feeds
}

# splits {item x y} entries into groups of at most count whose bounding box has a half perimeter of
# at most span (dbu), halving the longer side each time
proc point_groups {points count span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $count && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [point_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
    [point_groups [lrange $sorted $half end] $count $span]]
}

# a string of buffers from beside a feed net's driver to the centre of a group of branches, none
# further than spacing from the next; the first sits beside the driver, so that the feed net
# carries one more pin only, and the last drives the group's inputs
proc build_group_chain {leaves feed driver buffer_master spacing prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  lassign [inst_center $driver] from_x from_y
  set xs [lmap leaf $leaves {lindex [inst_center $leaf] 0}]
  set ys [lmap leaf $leaves {lindex [inst_center $leaf] 1}]
  set to_x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set to_y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $spacing])) + 1)}]
  set made {}
  set previous $feed
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer getFirstInput] connect $previous
    [$buffer getFirstOutput] connect $net
    $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $net
    set previous $net
  }
  foreach leaf $leaves {
    [branch_input $leaf] connect $previous
  }
  return $made
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# the flip-flops that a leaf buffer or a clock gate clocks, through buffers only
proc branch_flops {inst} {
  set flops {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend flops $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$sink getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$sink getFirstOutput] getNet]
      }
    }
  }
  return $flops
}

proc branch_mean_arrival {inst} {
  set flops [branch_flops $inst]
  if {![llength $flops]} {
    return 0.0
  }
  set sum 0.0
  foreach iterm $flops {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# the clock input of a leaf buffer or a clock gate
proc branch_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst getFirstInput]
}

# leaf buffers and clock gates (branches) whose flip-flops arrive more than margin after the
# flip-flops' mean are gathered in groups of nearby branches, and each group gets a string of its
# own from a net further up the path of its first branch; each level is tried for every group, and
# each group keeps the one that brings its inputs closest to where their flip-flops meet the mean,
# or its own nets where none comes closer
proc rehang_late_branches {port branches buffer_master spacing levels margin group_size group_span} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_register_arrival $port]

  set late {}
  foreach leaf $branches {
    set offset [expr {[branch_mean_arrival $leaf] - $mean}]
    if {$offset > $margin} {
      set input [branch_input $leaf]
      dict set late $leaf [list [$input getNet] [expr {[pin_arrival $input] - $offset}] [pin_arrival $input]]
    }
  }
  if {![dict size $late]} {
    puts "CTS: no branch of $port more than $margin ps after the flip-flops' mean"
    return
  }
  set points [lmap leaf [dict keys $late] {concat [list $leaf] [inst_center $leaf]}]
  set groups [lmap group [point_groups $points $group_size [ord::microns_to_dbu $group_span]] {lmap point $group {lindex $point 0}}]
  puts [format "CTS: %d branches of %s more than %.0f ps after the flip-flops' mean of %.1f ps, in %d groups" \
    [dict size $late] $port $margin $mean [llength $groups]]

  # each group's feeds, read along its first leaf's path before anything moves
  set feeds {}
  foreach group $groups {
    lappend feeds [tree_feeds [lindex [dict get $late [lindex $group 0]] 0] $levels]
  }
  foreach group $groups {
    foreach leaf $group {
      [branch_input $leaf] disconnect
    }
  }

  # each level in turn for every group, then each group on the level that comes closest
  set misses {}
  for {set level 0} {$level < $levels} {incr level} {
    set built {}
    foreach group $groups group_feeds $feeds index [lsearch -all $groups *] {
      if {$level < [llength $group_feeds]} {
        lassign [lindex $group_feeds $level] feed driver
        dict set built $index [build_group_chain $group $feed $driver $buffer_master $spacing "clkbuf_late_${port}_$index"]
      }
    }
    estimate_parasitics -placement
    dict for {index made} $built {
      set miss 0.0
      foreach leaf [lindex $groups $index] {
        set miss [expr {$miss + abs([pin_arrival [branch_input $leaf]] - [lindex [dict get $late $leaf] 1])}]
        [branch_input $leaf] disconnect
      }
      dict set misses $index $level [expr {$miss / [llength [lindex $groups $index]]}]
      foreach {buffer net} $made {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
    }
  }

  set moved 0
  foreach group $groups group_feeds $feeds index [lsearch -all $groups *] {
    set present 0.0
    foreach leaf $group {
      lassign [dict get $late $leaf] own wanted arrival
      set present [expr {$present + abs($arrival - $wanted) / [llength $group]}]
    }
    set best ""
    set best_miss $present
    if {[dict exists $misses $index]} {
      dict for {level miss} [dict get $misses $index] {
        if {$miss < $best_miss} {
          set best $level
          set best_miss $miss
        }
      }
    }
    if {$best eq ""} {
      foreach leaf $group {
        [branch_input $leaf] connect [lindex [dict get $late $leaf] 0]
      }
      continue
    }
    lassign [lindex $group_feeds $best] feed driver
    set made [build_group_chain $group $feed $driver $buffer_master $spacing "clkbuf_late_${port}_$index"]
    puts [format "CTS: %d branches fed from %s, %d buffers, %.1f ps from their wanted input arrival, %.1f ps before" \
      [llength $group] [$feed getName] [expr {[llength $made] / 2}] $best_miss $present]
    incr moved [llength $group]
  }
  estimate_parasitics -placement
  puts "CTS: $moved late branches of $port fed from higher up"
}

# clock gates whose flip-flops arrive more than margin before the flip-flops' mean move their
# clock pin to a later clock net of the same port, driven from within reach of the gate, whose
# arrival brings their flip-flops closest to the mean; each net takes one such gate at most
proc rehang_early_gates {port gates reach margin} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_register_arrival $port]
  set reach [ord::microns_to_dbu $reach]

  # clock nets driven by a buffer of the port's tree, with their driver's place and arrival
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set net [buffer_output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [clock_root_port $net] ne $port} {
      continue
    }
    lappend nets [concat [list $net [pin_arrival [$inst getFirstOutput]]] [inst_center $inst]]
  }

  set taken {}
  set moved 0
  foreach gate $gates {
    set offset [expr {[branch_mean_arrival $gate] - $mean}]
    if {$offset >= -$margin} {
      continue
    }
    set pin [$gate findITerm CLK]
    set own [$pin getNet]
    set driver_arrival 0.0
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_arrival [pin_arrival $iterm]
      }
    }
    set hookup [expr {[pin_arrival $pin] - $driver_arrival}]
    set wanted [expr {[pin_arrival $pin] - $offset}]
    lassign [inst_center $gate] x y
    set best ""
    set best_miss [expr {-$offset}]
    foreach entry $nets {
      lassign $entry net arrival net_x net_y
      if {abs($net_x - $x) + abs($net_y - $y) > $reach || [dict exists $taken $net] || $net eq $own} {
        continue
      }
      set miss [expr {abs($arrival + $hookup - $wanted)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      continue
    }
    $pin disconnect
    $pin connect $best
    dict set taken $best 1
    puts [format "CTS: %s moved to %s, flip-flops %.1f ps before the mean, about %.1f ps off now" \
      [$gate getName] [$best getName] [expr {-$offset}] $best_miss]
    incr moved
  }
  estimate_parasitics -placement
  puts "CTS: $moved early gates of $port moved to later nets"
}

# clock nets whose flip-flop clock pins see more than limit of slew are split: half of the
# flip-flops, by the longer side of their box, move to a copy of the driving buffer placed among
# them, and the driver moves among the other half; each pass measures again
proc split_slow_leaves {port limit passes} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set slow {}
    foreach pin [get_pins -hierarchical */CLK] {
      set iterm [sta::sta_to_db_pin $pin]
      if {![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [get_property $pin slew_max_rise] <= $limit} {
        continue
      }
      dict set slow [$iterm getNet] 1
    }
    set split 0
    foreach net [dict keys $slow] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [concat [list $iterm] [inst_center [$iterm getInst]]]
        }
      }
      if {[llength $loads] < 2} {
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lmap load [lsort -integer -index $axis $loads] {lindex $load 0}]
      set half [expr {[llength $sorted] / 2}]
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$pass"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$pass"]
      $copy_net setSigType CLOCK
      [$copy getFirstInput] connect [buffer_input_net $driver]
      [$copy getFirstOutput] connect $copy_net
      foreach iterm [lrange $sorted $half end] {
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_among $copy [lrange $sorted $half end]
      place_among $driver [lrange $sorted 0 [expr {$half - 1}]]
      incr split
    }
    puts "CTS: slew pass $pass on $port, [dict size $slow] clock nets over $limit ps, $split split"
    if {!$split} {
      break
    }
  }
  estimate_parasitics -placement
}

# every supply pin is on its net
proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    error "$unconnected supply pins are not connected"
  }
}

# insertion delay and skew of each clock, at both corners
proc report_tree {file} {
  report_register_arrivals [file rootname $file]_arrivals.txt
  tee -file $file -quiet {report_clock_skew -setup -scenes ss}
  tee -file $file -append -quiet {report_clock_skew -hold -scenes ff}
  tee -file $file -append -quiet {report_clock_latency -scenes ss}
  tee -file $file -append -quiet {report_clock_latency -scenes ff}
  tee -file $file -append -quiet {report_cts}
}

# worst slack, total negative slack and worst paths at each corner
proc report_slack_summary {file stage} {
  tee -file $file -quiet {report_worst_slack -max}
  tee -file $file -append -quiet {report_tns -max}
  tee -file $file -append -quiet {report_worst_slack -min}
  tee -file $file -append -quiet {report_tns -min}
  tee -file $file -append -quiet {report_design_area}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $file -append -quiet {report_checks -path_delay max -sort_by_slack -group_path_count 20 -format summary -scenes ss}
  tee -file $file -append -quiet {report_checks -path_delay min -sort_by_slack -group_path_count 20 -format summary -scenes ff}
  set dir [file dirname $file]
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -scenes ss > $dir/${stage}_setup_paths.txt
  report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 -scenes ff > $dir/${stage}_hold_paths.txt
}

# the flow leaves scan_en free, so that its net gets a buffer tree and the shift paths get hold repair
# and times the scan inputs for hold as shift mode does, with no setup budget taken from the core period
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  set clk_inputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_inputs "scan_in\[$chain\]"
  }
  set_input_delay -max 0 {*}[at_mean_arrival clk] [get_ports $clk_inputs]
  set_input_delay -max 0 {*}[at_mean_arrival rclk] [get_ports {scan_in[15]}]
}

# chains as the scan stage wrote them: a dict of chain to {clock {instance ...}}
proc read_scan_chains {file} {
  set block [ord::get_db_block]
  set chains {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name of chain $chain is not in the design"
    }
    if {![dict exists $chains $chain]} {
      dict set chains $chain [list $clock {}]
    }
    set members [lindex [dict get $chains $chain] 1]
    if {[llength $members] != $position} {
      error "chain $chain in $file is out of order at position $position"
    }
    dict set chains $chain [list $clock [concat $members [list $inst]]]
  }
  close $handle
  return $chains
}

# removes buffers that drive nothing, back along their inputs
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    if {![$iterm isOutputSignal]} {
      break
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst getFirstInput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# input pins and output ports on a net
proc net_sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  return $sinks
}

# orders each chain leaf by leaf: the flops of one clock leaf net stay together, in their placed
# order, and the leaves follow the order of their first flop, so that a shift path crosses
# between leaves only once for each leaf and needs no hold buffer inside one
proc restitch_scan_chains {chains_file out_file first_stage} {
  set block [ord::get_db_block]
  set chains [read_scan_chains $chains_file]
  set handle [open $out_file w]
  puts $handle "chain\tposition\tclock\tinstance"
  set crossings_before 0
  set crossings_after 0
  dict for {chain entry} $chains {
    lassign $entry clock members
    set groups {}
    set previous_leaf ""
    foreach flop $members {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
        incr crossings_before
      }
      set previous_leaf $leaf
      dict lappend groups $leaf $flop
    }
    set order [concat {*}[dict values $groups]]

    # a synchronizer's first stage never ends a chain
    set index [expr {[llength $order] - 1}]
    while {$index >= 0 && [regexp $first_stage [[lindex $order $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # the chain's input net, and the pin that moves to the new last flop: the walk from scan_out back
    # through buffers to the old last flop's QN net moves the pin upstream only while the buffer's
    # output net serves the path alone; a buffer that placement repair shared with functional loads
    # (a QN net split for fanout) keeps its input, and the path pin below it moves instead
    set input [[[lindex $members 0] findITerm SI] getNet]
    set output_net [[[lindex $members end] findITerm QN] getNet]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set pin $bterm
    set net [$bterm getNet]
    set exclusive 1
    while {$net ne $output_net} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        error "chain $chain: scan_out is not driven through buffers from [[lindex $members end] getName]"
      }
      if {$exclusive && [net_sink_count $net] == 1} {
        set pin [$driver getFirstInput]
      } else {
        set exclusive 0
      }
      set net [[$driver getFirstInput] getNet]
    }

    # stitch again from the chain's input through every flop's QN to its output
    set freed {}
    set previous $input
    set position 0
    set previous_leaf ""
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        lappend freed $old
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
        incr crossings_after
      }
      set previous_leaf $leaf
      set previous [[$flop findITerm QN] getNet]
      puts $handle "$chain\t$position\t$clock\t[$flop getName]"
      incr position
    }
    if {$previous ne $output_net} {
      $pin disconnect
      $pin connect $previous
    }
    foreach net [lsort -unique $freed] {
      remove_unloaded_buffers $net
    }
  }
  close $handle
  puts "CTS: scan chains restitched by clock leaf, $crossings_before leaf crossings before, $crossings_after after"
}

# latest and earliest clock arrival at every register and SRAM clock pin, by clock and kind, for scripts/check_clock_tree.py
proc report_register_arrivals {file} {
  set groups {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      set kind flops
    } elseif {[string match fakeram* $name]} {
      set kind srams
    } elseif {[string match ICG* $name]} {
      set kind gates
    } else {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] has [llength $clocks] clocks"
    }
    dict lappend groups "[get_name [lindex $clocks 0]] $kind" \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set handle [open $file w]
  puts $handle "clock kind pins late_min late_mean late_max early_min early_max"
  dict for {group values} $groups {
    set late [lsort -real [lmap value $values {lindex $value 0}]]
    set early [lsort -real [lmap value $values {lindex $value 1}]]
    set sum 0.0
    foreach value $late {
      set sum [expr {$sum + $value}]
    }
    puts $handle [format "%s %d %.1f %.1f %.1f %.1f %.1f" $group [llength $late] [lindex $late 0] \
      [expr {$sum / [llength $late]}] [lindex $late end] [lindex $early 0] [lindex $early end]]
  }
  close $handle
}

# where a clock net comes from: the port, or the enable of the clock gate whose copies drive it,
# through buffers, with the number of inversions on the way
proc clock_domain {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [[[$driver findITerm ENA] getNet] getName] [[[$driver findITerm SE] getNet] getName] $inversions]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [buffer_input_net $driver]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# the flip-flops on the paths of data ports: reached from the inputs through logic at a D pin, or
# reaching the outputs from Q or QN through logic
proc port_registers {inputs outputs} {
  set block [ord::get_db_block]
  set regs {}
  set seen {}
  set nets {}
  foreach pattern $inputs {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set regs [$inst getName] $inst
        }
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  set seen {}
  set nets {}
  foreach pattern $outputs {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        dict set regs [$inst getName] $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend nets [$in getNet]
          }
        }
      }
    }
  }
  return [dict values $regs]
}

# counts the port registers whose clock arrives more than limit from the mean of the flip-flops
proc count_port_skew {regs mean limit} {
  set over 0
  set worst 0.0
  foreach inst $regs {
    set offset [expr {[pin_arrival [$inst findITerm CLK]] - $mean}]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return [list $over $worst]
}

# a port register whose clock arrives more than margin from the flip-flops' mean moves to a leaf net
# of the same clock domain (the port, or a clock gate with the same enable) within reach of it whose
# flip-flops arrive within keep of the mean, at most most_added of them on one net
proc rehang_port_registers {port inputs outputs limit margin reach keep most_added} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_register_arrival $port]
  set regs [port_registers $inputs $outputs]
  if {![llength $regs]} {
    error "no port register of $port"
  }
  lassign [count_port_skew $regs $mean $limit] over worst
  puts [format "CTS: %d port registers, %d over %.1f ps from the mean, worst %+.1f ps" [llength $regs] $over $limit $worst]
  set reach [ord::microns_to_dbu $reach]

  # leaf nets: clock nets that clock flip-flops, with their domain, their flip-flops' mean arrival and their driver's place
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sum 0.0
    set count 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set sum [expr {$sum + [pin_arrival $iterm]}]
        incr count
      }
    }
    if {!$count || $driver eq ""} {
      continue
    }
    set domain [clock_domain $net]
    if {$domain eq "" || [lindex $domain 0] eq "port" && [lindex $domain 1] ne $port} {
      continue
    }
    dict set leaves $net [list $domain [expr {$sum / $count - $mean}] {*}[inst_center $driver]]
  }

  set added {}
  set moved 0
  foreach inst $regs {
    set pin [$inst findITerm CLK]
    set offset [expr {[pin_arrival $pin] - $mean}]
    if {abs($offset) <= $margin} {
      continue
    }
    set own [$pin getNet]
    if {![dict exists $leaves $own]} {
      continue
    }
    set domain [lindex [dict get $leaves $own] 0]
    lassign [inst_center $inst] x y
    set best ""
    set best_offset $keep
    dict for {net entry} $leaves {
      lassign $entry net_domain net_offset net_x net_y
      if {$net eq $own || $net_domain ne $domain || abs($net_x - $x) + abs($net_y - $y) > $reach} {
        continue
      }
      if {[dict exists $added $net] && [dict get $added $net] >= $most_added} {
        continue
      }
      if {abs($net_offset) < abs($best_offset)} {
        set best $net
        set best_offset $net_offset
      }
    }
    if {$best eq ""} {
      puts [format "CTS: port register %s at %+.1f ps has no leaf near the mean within reach" [$inst getName] $offset]
      continue
    }
    $pin disconnect
    $pin connect $best
    dict incr added $best
    incr moved
  }
  estimate_parasitics -placement
  set mean [mean_register_arrival $port]
  lassign [count_port_skew $regs $mean $limit] over worst
  puts [format "CTS: %d port registers moved to leaves near the mean; %d over %.1f ps now, worst %+.1f ps" \
    $moved $over $limit $worst]
}
