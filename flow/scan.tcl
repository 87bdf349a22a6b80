source flow/kit.tcl
read_db $flow_dir/pdn.odb
source flow/kit_rules.tcl
source flow/scan_settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc connect_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# remove a constant or buffer that nothing reads any longer, and what fed only it
proc remove_if_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst getFirstInput]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# swap every flop for its scan twin, keeping its name and connections
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_L)$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH$drive] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

# inferred clock gates open in shift through their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  remove_if_unread $tie
  incr gates
}
puts "scan: $gates inferred clock gates take scan_en"

# global placement gives the flop locations that order the chains
global_placement -density $order_density

# clock domain of each flop, traced back through clock gates and buffers to a clock port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      break
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni [dict keys $chain_clocks]} {
    error "flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}

# chains by location: equal slices west to east, up the west half of a slice and down the east half
proc order_slice {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  return [lmap member [concat $up $down] {lindex $member 2}]
}

set chains {}
dict for {clock first} $chain_clocks {
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [dict get $chain_counts $clock]
  set size [expr {double([llength $members]) / $count}]
  for {set slice 0} {$slice < $count} {incr slice} {
    set from [expr {round($slice * $size)}]
    set to [expr {round(($slice + 1) * $size) - 1}]
    dict set chains [expr {$first + $slice}] [list $clock [order_slice [lrange $members $from $to]]]
  }
}

# a synchronizer's first stage never ends a chain, so the scan output never sees a metastable value
dict for {chain entry} $chains {
  lassign $entry clock order
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && [regexp $synchronizer_first_stage [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    dict set chains $chain [list $clock [concat [lreplace $order $index $index] [list $flop]]]
  }
}

# stitch each chain from scan_in through every flop's QN to scan_out
set handle [open $flow_dir/scan_chains.tsv w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain entry} $chains {
  lassign $entry clock order
  set previous [connect_port "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $handle "$chain\t$position\t$clock\t[$flop getName]"
    incr position
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  set constant [$output getNet]
  $output disconnect
  $output connect $previous
  if {$constant ne "NULL"} {
    remove_if_unread $constant
  }
  puts "scan: chain $chain on $clock, $position flops"
}
close $handle

detailed_placement
global_connect

# functional constraints, which must name only what exists and leave no endpoint unconstrained
utl::teeStringBegin
read_sdc constraints/creede_dsc_func.sdc
check_setup -verbose
set messages [utl::teeStringEnd]
if {[regexp {WARNING|Warning|unconstrained} $messages]} {
  error "the functional constraints do not hold: see the messages above"
}

write_db $flow_dir/scan.odb
