proc plan_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Spare flops are dont_touch. The flag is lifted for the move and set again.
proc move_sink {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc swap_cell {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

proc add_plan_buffer {name master point input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  lassign $point x y
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - $::row_height / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::clock_plan_cells $name
  return $output
}

# register clock pins below a net, through buffers, inverters and gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] || $master in $::clock_gate_cells} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# the tap net above a gate, through the builder's buffers
proc tap_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [lsearch -exact $::tap_nets [$net getName]] < 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# units of the balance, each delayed as a whole at its input pin
proc balance_units {by_gate} {
  set block [ord::get_db_block]
  set units [dict create]
  set gate_taps [dict create]
  foreach tap_net $::tap_nets {
    set tap_inst [[[$block findNet $tap_net] getFirstOutput] getInst]
    if {$by_gate && [string match *_gates [$tap_inst getName]]} {
      dict set gate_taps $tap_net 1
      continue
    }
    dict set units [$tap_inst getName] [list [$tap_inst findITerm A] [tree_sinks [$block findNet $tap_net]]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::clock_gate_cells && [dict exists $gate_taps [tap_above $inst]]} {
      dict set units [$inst getName] [list [$inst findITerm CLK] [tree_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $units
}

# earliest, latest and middle late arrival at the slow corner in the mission mode
proc unit_arrivals {unit} {
  set arrivals [lsort -real [lmap pin [lindex [dict get $::units $unit] 1] {
    get_property [get_pins $pin] arrival_max_rise
  }]]
  return [list [lindex $arrivals 0] [lindex $arrivals end] \
    [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]]
}

proc report_units {label} {
  set low ""
  set high ""
  foreach unit [dict keys $::units] {
    lassign [unit_arrivals $unit] first last middle
    set low [expr {$low eq "" ? $first : min($low, $first)}]
    set high [expr {$high eq "" ? $last : max($high, $last)}]
    if {[string match clk_tap_* $unit]} {
      puts [format "clock plan, %s: %-26s %5d pins, arrival %.3f to %.3f ns" $label $unit \
        [llength [lindex [dict get $::units $unit] 1]] $first $last]
    }
  }
  puts [format "clock plan, %s: %d units, clk registers %.3f to %.3f ns, skew %.3f ns" $label [dict size $::units] \
    $low $high [expr {$high - $low}]]
}

proc add_delay {unit name master} {
  set iterm [lindex [dict get $::units $unit] 0]
  set inst [$iterm getInst]
  set delay_net [add_plan_buffer $name $master [plan_centre $inst] [$iterm getNet]]
  move_sink $iterm $delay_net
  return [$delay_net getFirstOutput]
}

# Each round puts a chain in front of every unit whose middle arrival lies before the
# latest middle at the start, as many cells as the measured delay of one divides into
# the difference. The aim stays fixed, so that no unit is raised again because another
# went past it. With delay cells, a first round takes the whole ones of those.
proc balance_taps {by_gate delay_cells} {
  set_scene func_slow
  set ::units [balance_units $by_gate]
  report_units "before balance"
  set steps [dict create]
  foreach unit [dict keys $::units] {
    dict set steps $unit $::clock_balance_step
  }
  set latest [tcl::mathfunc::max {*}[lmap unit [dict keys $::units] {lindex [unit_arrivals $unit] 2}]]
  set added 0
  for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
    set middles [dict create]
    set counts [dict create]
    foreach unit [dict keys $::units] {
      set middle [lindex [unit_arrivals $unit] 2]
      dict set middles $unit $middle
      set master $::clock_balance_cell
      set count [expr {int(floor(($latest - $middle) / [dict get $steps $unit] + 0.5))}]
      if {$delay_cells && $round == 0 && $latest - $middle >= $::clock_delay_step} {
        set master $::clock_delay_cell
        set count [expr {int(floor(($latest - $middle) / $::clock_delay_step))}]
      }
      if {$count < 1} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        add_delay $unit "[string map {. _ \\ {} [ _ ] _} $unit]_$::env(STAGE)_delay_${round}_$index" $master
      }
      if {$master eq $::clock_balance_cell} {
        dict set counts $unit $count
      }
      incr added $count
    }
    if {!$added && $round > 0} {
      break
    }
    {*}$::clock_parasitics_update
    dict for {unit count} $counts {
      set moved [expr {[lindex [unit_arrivals $unit] 2] - [dict get $middles $unit]}]
      if {$moved > 0.01} {
        dict set steps $unit [expr {$moved / $count}]
      }
    }
  }

  # each tap at every size, then the sizes about the aim that leaves the least spread
  set trials [dict create]
  foreach master $::clock_tap_sizes {
    dict for {unit entry} $::units {
      if {[string match clk_tap_* $unit]} {
        swap_cell [[lindex $entry 0] getInst] $master
      }
    }
    {*}$::clock_parasitics_update
    dict for {unit entry} $::units {
      dict set trials $unit $master [lindex [unit_arrivals $unit] 2]
    }
  }
  set best_spread ""
  foreach aim [lsort -unique -real [concat {*}[lmap {unit sizes} $trials {dict values $sizes}]]] {
    set low ""
    set high ""
    set choice [dict create]
    dict for {unit sizes} $trials {
      set best ""
      dict for {master middle} $sizes {
        if {$best eq "" || abs($aim - $middle) < abs($aim - [dict get $sizes $best])} {
          set best $master
        }
      }
      dict set choice $unit $best
      set middle [dict get $sizes $best]
      set low [expr {$low eq "" ? $middle : min($low, $middle)}]
      set high [expr {$high eq "" ? $middle : max($high, $middle)}]
    }
    if {$best_spread eq "" || $high - $low < $best_spread} {
      set best_spread [expr {$high - $low}]
      set best_choice $choice
    }
  }
  dict for {unit master} $best_choice {
    if {[string match clk_tap_* $unit]} {
      swap_cell [[lindex [dict get $::units $unit] 0] getInst] $master
      puts [format "clock plan: %-24s %-13s middle %.3f ns" $unit $master [dict get $trials $unit $master]]
    }
  }
  {*}$::clock_parasitics_update
  set_dont_touch [get_cells $::clock_plan_cells]
  puts "clock plan: $added delay cells in front of [dict size $::units] taps and gates"
  report_units "after balance"
}
