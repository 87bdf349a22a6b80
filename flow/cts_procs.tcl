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

# the input net of a buffer
proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# gives each pin a buffer of its own beside it, fed from the parent net of the nearest leaf of the
# ungated tree of the clock port, so that the pin's arrival is close to the registers' own
proc hang_sram_clocks {pins port buffer_master offset} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set net [buffer_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    if {[clock_root_port $net] eq $port} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    error "no leaf buffer of the ungated $port tree"
  }
  puts "CTS: [llength $leaves] leaf buffers on the ungated $port tree"
  foreach pair $pins {
    lassign $pair name pin
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set leaf_box [$leaf getBBox]
      set leaf_x [expr {([$leaf_box xMin] + [$leaf_box xMax]) / 2}]
      set leaf_y [expr {([$leaf_box yMin] + [$leaf_box yMax]) / 2}]
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [buffer_input_net $best]
    set buffer_name "sram_clkbuf_[regsub -all {[.\[\]]} $name _]"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $parent
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $iterm connect $net
    set macro_box [$inst getBBox]
    $buffer setLocation [expr {[$macro_box xMin] - [ord::microns_to_dbu $offset]}] [expr {$y - [ord::microns_to_dbu 1.0]}]
    $buffer setPlacementStatus PLACED
    puts "CTS: $name/$pin on $buffer_name, fed from [$parent getName] (parent of [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um)"
  }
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
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}
