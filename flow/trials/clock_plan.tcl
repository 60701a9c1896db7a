source $flow_dir/trials/clock_plan_config.tcl
source $flow_dir/trials/clock_balance.tcl

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

proc clamp_to {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# macros by role
set bank_boxes [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master && [regexp $bank_index_pattern [$inst getName] -> index]} {
    dict set bank_boxes $index [box_of $inst]
  } elseif {$master eq $param_master} {
    set param_box [box_of $inst]
  } elseif {$master eq $window_master} {
    set window_box [box_of $inst]
  }
}
if {[dict size $bank_boxes] != 8 || ![info exists param_box] || ![info exists window_box]} {
  error "clock plan: expected eight banks, the parameter and the window memory"
}
proc bank_edge {indices side} {
  set values {}
  foreach index $indices {
    lappend values [lindex [dict get $::bank_boxes $index] [dict get {west 0 south 1 east 2 north 3} $side]]
  }
  return $values
}

# channels, logic core and pocket, with a halo and a row kept clear on each side
set keep [expr {$macro_halo + $row_height}]
set south_bottom [tcl::mathfunc::max {*}[bank_edge {5 6 7} north]]
set south_top [tcl::mathfunc::min {*}[bank_edge {3 4} south]]
set north_bottom [tcl::mathfunc::max {*}[bank_edge {3 4} north]]
set north_top [tcl::mathfunc::min {*}[bank_edge {0 1 2} south]]
set logic_west [expr {[lindex $window_box 2] + $keep}]
set logic_east [expr {[tcl::mathfunc::min {*}[bank_edge {4} west]] - $keep}]
set pocket_west [lindex $param_box 0]
set pocket_bottom [expr {[lindex $param_box 3] + $keep}]
set south_y [expr {($south_bottom + $south_top) / 2}]
set north_y [expr {($pocket_bottom + $north_top - $keep) / 2}]
set south_rows [list $core_left [expr {$south_bottom + $keep}] $core_right [expr {$south_top - $keep}]]
set north_rows [list $core_left [expr {$north_bottom + $keep}] $pocket_west [expr {$north_top - $keep}]]
set pocket_rows [list $pocket_west $pocket_bottom $core_right [expr {$north_top - $keep}]]
set logic_rows [list $logic_west [expr {$south_top + $keep}] $logic_east [expr {$north_bottom - $keep}]]
set logic_middle [expr {($logic_west + $logic_east) / 2}]
set quarter [expr {($core_right - $core_left) / 4}]

# Zones. Nine cut channel S into quarters, channel N into two halves west of the
# parameter memory and the pocket above it, and the middle strip into two halves.
# Three leave each channel with its pocket, and the logic core, whole. A gap between
# banks belongs to the channel at its mouth.
proc zone_of {x y} {
  if {$y < $::south_top} {
    return [expr {$::plan_zones == 3 ? "south" : "south_[expr {min(3, int(($x - $::core_left) / $::quarter))}]"}]
  }
  if {$y > $::north_bottom} {
    if {$::plan_zones == 3} {
      return north
    }
    if {$x >= $::pocket_west} {
      return north_2
    }
    return north_[expr {$x < ($::core_left + $::pocket_west) / 2 ? 0 : 1}]
  }
  return [expr {$::plan_zones == 3 ? "middle" : "middle_[expr {$x < $::logic_middle ? 0 : 1}]"}]
}

proc zone_rows {zone} {
  switch -glob $zone {
    south {
      return $::south_rows
    }
    south_* {
      set index [string range $zone end end]
      lassign $::south_rows x0 y0 x1 y1
      return [list [expr {$x0 + $index * $::quarter}] $y0 [expr {$x0 + ($index + 1) * $::quarter}] $y1]
    }
    north {
      return $::north_rows
    }
    north_2 {
      return $::pocket_rows
    }
    north_* {
      lassign $::north_rows x0 y0 x1 y1
      set half [expr {($x1 - $x0) / 2}]
      set index [string range $zone end end]
      return [list [expr {$x0 + $index * $half}] $y0 [expr {$x0 + ($index + 1) * $half}] $y1]
    }
    middle {
      return $::logic_rows
    }
    middle_* {
      lassign $::logic_rows x0 y0 x1 y1
      if {[string index $zone end] eq "0"} {
        return [list $x0 $y0 $::logic_middle $y1]
      }
      return [list $::logic_middle $y0 $x1 $y1]
    }
  }
  error "no zone $zone"
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
}

set clock_plan_cells {}

# sinks on the root net by zone; a gate counts where its loads lie
set root_inst [$block findInst [get_full_name $root]]
set root_net [[$root_inst findITerm X] getNet]
lassign [inst_centre $root_inst] root_x root_y
set zone_sinks [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set loads [dict create]
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        dict lappend loads [zone_of {*}[pin_centre $load]] $load
      }
    }
    dict for {zone members} $loads {
      dict lappend zone_sinks $zone [list gate $iterm $members]
    }
  } else {
    dict lappend zone_sinks [zone_of {*}[pin_centre $iterm]] [list register $iterm {}]
  }
}

# A gate whose loads lie in several zones is copied into each, with the same enable
# and test enable, so that no gated branch leaves its zone.
set gate_copies 0
proc copy_gate {inst zone} {
  set block [ord::get_db_block]
  set name "[$inst getName]_$zone"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {CLK GCLK} && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  incr ::gate_copies
  return $copy
}

set zone_pins [dict create]
set zone_gates [dict create]
set gate_zones [dict create]
dict for {zone sinks} $zone_sinks {
  foreach sink $sinks {
    lassign $sink kind iterm members
    if {$kind eq "register"} {
      dict lappend zone_pins $zone $iterm
      continue
    }
    dict lappend gate_zones [$iterm getInst] [list $zone $members]
  }
}
dict for {inst zones} $gate_zones {
  # the original keeps the zone with most loads
  set zones [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $zones]
  set first 1
  foreach entry $zones {
    lassign $entry zone members
    if {$first} {
      set gate $inst
      set first 0
    } else {
      set gate [copy_gate $inst $zone]
      foreach load $members {
        move_sink $load [[$gate findITerm GCLK] getNet]
      }
    }
    lassign [clamp_to [centroid [lmap load $members {pin_centre $load}]] [zone_rows $zone]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    dict lappend zone_gates $zone [$gate findITerm CLK]
  }
}
puts "clock plan: [dict size $gate_zones] gates, $gate_copies copies"

# trunk from the clk pin up the bus-pin gap, along channel S and up the middle strip
set clock_bterm [$block findBTerm $core_clock_port]
lassign [pin_centre [lindex [$clock_bterm getBPins] 0]] pin_x pin_y
set trunk_points [list [list $pin_x [expr {$core_bottom + $row_height}]] [list $pin_x $south_y] \
  [list $root_x $south_y] [list $root_x $root_y]]
set trunk_length 0.0
foreach from [lrange $trunk_points 0 end-1] to [lrange $trunk_points 1 end] {
  set trunk_length [expr {$trunk_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set trunk_count [expr {int(ceil($trunk_length / $clock_trunk_spacing))}]
set trunk_net [$clock_bterm getNet]
for {set index 0} {$index < $trunk_count} {incr index} {
  set distance [expr {$index * $trunk_length / $trunk_count}]
  foreach from [lrange $trunk_points 0 end-1] to [lrange $trunk_points 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $step} {
      set share [expr {$step > 0 ? $distance / $step : 0}]
      set point [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
      break
    }
    set distance [expr {$distance - $step}]
  }
  set repeater [insert_buffer -net [$trunk_net getName] -buffer_cell $clock_hub_cell -location $point \
    -buffer_name clk_trunk_$index -net_name clk_trunk_${index}_net]
  set repeater [$block findInst [get_full_name $repeater]]
  set trunk_net [[$repeater findITerm X] getNet]
  lappend clock_plan_cells [$repeater getName]
}
puts [format "clock plan: trunk of %.0f um with %d repeaters" $trunk_length $trunk_count]

# taps at the centre of their sinks, inside the zone's rows
proc add_zone_taps {zone input} {
  set registers [expr {[dict exists $::zone_pins $zone] ? [dict get $::zone_pins $zone] : {}}]
  set gates [expr {[dict exists $::zone_gates $zone] ? [dict get $::zone_gates $zone] : {}}]
  if {$::plan_taps eq "shared"} {
    set taps [list clk_tap_$zone [concat $registers $gates]]
  } else {
    set taps [list clk_tap_$zone $registers clk_tap_${zone}_gates $gates]
  }
  foreach {name sinks} $taps {
    if {![llength $sinks]} {
      continue
    }
    set point [clamp_to [centroid [lmap iterm $sinks {pin_centre $iterm}]] [zone_rows $zone]]
    set tap_net [add_plan_buffer $name $::clock_tap_cell $point $input]
    foreach iterm $sinks {
      move_sink $iterm $tap_net
    }
    lappend ::tap_nets [$tap_net getName]
    puts [format "clock plan: tap %-20s at %7.1f %7.1f, %4d sinks" $name {*}$point [llength $sinks]]
  }
}

set tap_nets {}
if {$plan_zones == 3} {
  foreach zone {south north middle} {
    add_zone_taps $zone $root_net
  }
} else {
  # hubs in both channels and the middle strip, a branch for every two taps
  set taps [dict create]
  foreach zone [lsort -unique [concat [dict keys $zone_pins] [dict keys $zone_gates]]] {
    set pins [concat [expr {[dict exists $zone_pins $zone] ? [dict get $zone_pins $zone] : {}}] \
      [expr {[dict exists $zone_gates $zone] ? [dict get $zone_gates $zone] : {}}]]
    dict set taps $zone [clamp_to [centroid [lmap iterm $pins {pin_centre $iterm}]] [zone_rows $zone]]
  }
  set hubs [dict create \
    south [add_plan_buffer clk_hub_south $clock_hub_cell [list $root_x $south_y] $root_net] \
    north [add_plan_buffer clk_hub_north $clock_hub_cell [list $root_x $north_y] $root_net] \
    middle [add_plan_buffer clk_hub_middle $clock_hub_cell [list $root_x $root_y] $root_net]]
  set branches [dict create \
    south_west {south south_0 south_1} south_east {south south_2 south_3} \
    north_west {north north_0 north_1} north_east {north north_2} \
    middle {middle middle_0 middle_1}]
  dict for {branch members} $branches {
    set members [lassign $members hub]
    set present [lmap zone $members {expr {[dict exists $taps $zone] ? $zone : [continue]}}]
    if {![llength $present]} {
      continue
    }
    lassign [centroid [lmap zone $present {dict get $taps $zone}]] x
    set y [expr {$hub eq "south" ? $south_y : ($hub eq "north" ? $north_y : $root_y)}]
    set branch_net [add_plan_buffer clk_branch_$branch $clock_hub_cell [list $x $y] [dict get $hubs $hub]]
    foreach zone $present {
      add_zone_taps $zone $branch_net
    }
  }
}
set_dont_touch [get_cells $clock_plan_cells]

# the nets above the taps, which the builder adds nothing to when they are held
set plan_nets [list [$root_net getName] [$trunk_net getName]]
foreach name $clock_plan_cells {
  set output [[[$block findInst $name] getFirstOutput] getNet]
  if {[lsearch -exact $tap_nets [$output getName]] < 0} {
    lappend plan_nets [$output getName]
  }
}
if {$plan_hold_nets} {
  set_dont_touch [get_nets $plan_nets]
}
