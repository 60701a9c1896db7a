source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set ::clock_tree_built 0
source $flow_dir/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
set results $::env(RESULTS_DIR)
file delete -force $results/figures.txt

set block [ord::get_db_block]
set core_box [$block getCoreArea]
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set clock_net [[$block findBTerm $core_clock_port] getNet]

# a buffer at every signal port but the clock inputs, next to its pin
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]
set port_buffers {}
set moved_loads 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_left + $row_height), $core_right - $row_height)}]
  set y [expr {min(max($y, $core_bottom + $row_height), $core_top - $row_height)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
  lappend port_buffers $buffer

  # A region keeps out every cell outside its group, so a buffer at a pin under one joins it,
  # or legalization would push it away from its pin.
  if {$port_buffers_in_regions} {
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set point [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[lindex $point 0] >= [$box xMin] && [lindex $point 0] <= [$box xMax]
            && [lindex $point 1] >= [$box yMin] && [lindex $point 1] <= [$box yMax]} {
          [$block findGroup [$region getName]] addInst $buffer_inst
        }
      }
    }
  }

  # logic that reads an output takes the register side, so the port's load stays off its paths
  if {$port_loads_on_register_side && [$bterm getIoType] eq "OUTPUT"} {
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set register_net [[$buffer_inst findITerm A] getNet]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getInst] ne $buffer_inst} {
        $iterm disconnect
        $iterm connect $register_net
        incr moved_loads
      }
    }
  }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers], loads moved to the register side: $moved_loads"

# load and slew limits with the kit's macro views, and the new port buffers placed
release_test_ports
estimate_parasitics -placement
repair_design
read_constraints
detailed_placement
global_connect

# Reset branches. rst_n and scan_mode reach the reset of the core through the
# synchronizer's bypass, and a glitch on either resets it. The repairs give each port
# one chain of mostly small buffers, with wires of up to a millimetre among switching
# nets. The loads behind which a reset pin lies are taken off that chain and get
# branches of their own from the port buffer, with strong buffers at most a set
# distance apart.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_reset_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}}]
}

proc reaches_reset {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_reset_pin $iterm]} {
      return 1
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL" && [reaches_reset [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

proc tree_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[tree_leaves [output_net $inst]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# buffers along the path up from the driver, then across to the loads' centre
proc add_branch {net from loads} {
  set block [ord::get_db_block]
  lassign $from from_x from_y
  set to_x 0.0
  set to_y 0.0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    set to_x [expr {$to_x + $x / [llength $loads]}]
    set to_y [expr {$to_y + $y / [llength $loads]}]
  }
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {max(1, int(ceil($length / $::reset_branch_spacing)) - 1)}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $length / ($count + 1)}]
    if {$distance <= abs($rise)} {
      set x $from_x
      set y [expr {$from_y + ($rise < 0 ? -$distance : $distance)}]
    } else {
      set x [expr {$from_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
      set y $to_y
    }
    set name reset_branch_[llength $::reset_branch_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_branch_cell] $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    lappend ::reset_branch_buffers $name
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return [list $length $count]
}

set reset_branch_buffers {}
foreach port $reset_branch_ports {
  set port_net [[$block findBTerm $port] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "$port has no port buffer"
  }
  set source [output_net $port_buffer]

  # loads that are reset pins or lie ahead of one, spares aside
  set loads {}
  foreach leaf [tree_leaves $source] {
    if {[string match ${spare_prefix}* [[$leaf getInst] getName]]} {
      continue
    }
    set leaf_output [output_net [$leaf getInst]]
    if {[is_reset_pin $leaf] || ($leaf_output ne "NULL" && [reaches_reset $leaf_output])} {
      lappend loads $leaf
    }
  }
  if {![llength $loads]} {
    error "$port reaches no reset pin"
  }

  # off the repair's chain, with the buffers left without loads
  foreach leaf $loads {
    set old_net [$leaf getNet]
    $leaf disconnect
    while {[llength [$old_net getITerms]] == 1 && [[lindex [$old_net getITerms] 0] isOutputSignal]
           && ![llength [$old_net getBTerms]]} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if {$driver eq $port_buffer || ![is_buffer $driver]} {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $input_net
    }
  }

  # loads near one another share a branch
  set groups {}
  foreach leaf $loads {
    lassign [inst_centre [$leaf getInst]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) <= $reset_branch_group && [llength $members] < $clock_cluster_size} {
        lset groups $index 2 [concat $members [list $leaf]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $leaf]]
    }
  }
  foreach group $groups {
    lassign [add_branch $source [inst_centre $port_buffer] [lindex $group 2]] length count
    puts [format "reset branch from %s: %d loads, %.0f um, %d buffers" $port [llength [lindex $group 2]] $length $count]
  }
}
set_dont_touch [get_cells $reset_branch_buffers]

detailed_placement
global_connect

# Core reset tree. The synchronizer's output reaches every reset pin of the clk domain,
# and the repairs left it chains of 20 and more small buffers. The chains are replaced by a
# tree of strong buffers over clusters of nearby pins, with repeaters on long links.
proc find_bypass {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_mux2_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      return $inst
    }
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      set found [find_bypass [output_net $inst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend buffers $inst {*}[tree_buffers [output_net $inst]]
    }
  }
  return $buffers
}

# Points inside a macro or its halo go to the nearest place clear of them all, found
# among the edges of the boxes that they fall in, so that legalization does not carry
# the cell far away. The parameter memory and bank 4 are one row apart, so one step
# can land in the next box.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $row_height}]
    lappend macro_boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $margin}]]
  }
}

proc macro_box_at {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return ""
}

proc clear_of_macros {x y} {
  set x [expr {min(max($x, $::core_left + $::row_height), $::core_right - $::row_height)}]
  set y [expr {min(max($y, $::core_bottom + $::row_height), $::core_top - $::row_height)}]
  set points [list [list $x $y]]
  set best ""
  for {set step 0} {$step < 4 && $best eq ""} {incr step} {
    set next {}
    foreach point $points {
      lassign $point point_x point_y
      set box [macro_box_at $point_x $point_y]
      if {$box eq ""} {
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $point_x $point_y]
        }
        continue
      }
      lassign $box left bottom right top
      lappend next [list $left $point_y] [list $right $point_y] [list $point_x $bottom] [list $point_x $top]
    }
    set points [lmap point $next {
      lassign $point point_x point_y
      if {$point_x < $::core_left || $point_x > $::core_right || $point_y < $::core_bottom || $point_y > $::core_top} {
        continue
      }
      set point
    }]
  }
  if {$best eq ""} {
    return [list $x $y]
  }
  return [lrange $best 1 2]
}

proc add_tree_buffer {master x y input} {
  set block [ord::get_db_block]
  set name reset_tree_[llength $::reset_tree_buffers]
  set cell [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $cell $name]
  $buffer setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$cell getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - $::row_height / 2}]]
  $buffer setPlacementStatus PLACED
  if {$input ne "NULL"} {
    [$buffer findITerm A] connect $input
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  lappend ::reset_tree_buffers $name
  lappend ::reset_tree_nets ${name}_net
  return $buffer
}

# Repeaters are spread evenly along the link, up and across or across and up,
# whichever leaves them nearer to their places outside the macros.
proc link_points {from to vertical_first} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set rise [expr {$to_y - $from_y}]
  set run [expr {$to_x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set count [expr {int(ceil($length / $::reset_tree_spacing)) - 1}]
  set points {}
  set shift 0.0
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $length / ($count + 1)}]
    if {$vertical_first && $distance <= abs($rise)} {
      set point [list $from_x [expr {$from_y + ($rise < 0 ? -$distance : $distance)}]]
    } elseif {$vertical_first} {
      set point [list [expr {$from_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}] $to_y]
    } elseif {$distance <= abs($run)} {
      set point [list [expr {$from_x + ($run < 0 ? -$distance : $distance)}] $from_y]
    } else {
      set point [list $to_x [expr {$from_y + ($rise < 0 ? -1 : 1) * ($distance - abs($run))}]]
    }
    set clear [clear_of_macros {*}$point]
    set shift [expr {$shift + abs([lindex $clear 0] - [lindex $point 0]) + abs([lindex $clear 1] - [lindex $point 1])}]
    lappend points $clear
  }
  return [list $shift $points]
}

proc add_link {net from to iterm} {
  set up [link_points $from $to 1]
  set across [link_points $from $to 0]
  set points [lindex [expr {[lindex $across 0] < [lindex $up 0] ? $across : $up}] 1]
  foreach point $points {
    set net [[[add_tree_buffer $::reset_tree_repeater_cell {*}$point $net] findITerm X] getNet]
    incr ::reset_tree_repeaters
  }
  $iterm connect $net
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

# split the items into count groups of at most the fanout, halving across the wider side
proc split_groups {items count} {
  if {$count == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$wide >= $high ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set second [expr {$count - $first}]
  set size [expr {round([llength $items] * double($first) / $count)}]
  set size [expr {min($first * $::reset_tree_fanout, max([llength $items] - $second * $::reset_tree_fanout, $size))}]
  return [concat [split_groups [lrange $items 0 $size-1] $first] [split_groups [lrange $items $size end] $second]]
}

set sync_output ""
foreach inst [$block getInsts] {
  if {[string match "$reset_sync_output\$*" [$inst getName]] || [$inst getName] eq $reset_sync_output} {
    set sync_output [output_net $inst]
  }
}
if {$sync_output eq "" || $sync_output eq "NULL"} {
  error "no register $reset_sync_output"
}
set bypass [find_bypass $sync_output]
if {$bypass eq ""} {
  error "$reset_sync_output reaches no bypass multiplexer"
}
set reset_root [output_net $bypass]

# off the repair's buffers
set loads [tree_leaves $reset_root]
set old_buffers [tree_buffers $reset_root]
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# A driver's load is estimated as a star of wires from its centre, each link cut short
# at its first repeater, and the input pins at their ends.
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]

proc input_capacitance {master pin} {
  return [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
}

proc group_load {group x y linked} {
  set load 0.0
  foreach item $group {
    lassign $item item_x item_y iterm
    set length [expr {abs($item_x - $x) + abs($item_y - $y)}]
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    set count [expr {int(ceil($length / $::reset_tree_spacing))}]
    if {$linked && $count > 1} {
      set master [[ord::get_db] findMaster $::reset_tree_repeater_cell]
      set pin A
      set length [expr {$length / $count}]
    }
    set load [expr {$load + $length * $::wire_capacitance + [input_capacitance [$master getName] $pin]}]
  }
  return $load
}

# centre of a group clear of the macros, and the smallest cell that drives its load
proc group_driver {group cells linked} {
  set x [expr {[sum [lmap item $group {lindex $item 0}]] / [llength $group]}]
  set y [expr {[sum [lmap item $group {lindex $item 1}]] / [llength $group]}]
  lassign [clear_of_macros $x $y] x y
  set load [group_load $group $x $y $linked]
  set master ""
  foreach cell $cells {
    if {$load <= [dict get $::reset_tree_cell_loads $cell]} {
      set master $cell
      break
    }
  }
  return [list $x $y $master]
}

# a leaf whose load is beyond the larger cell is split in two
proc fit_leaves {groups} {
  set fitted {}
  foreach group $groups {
    if {[lindex [group_driver $group $::reset_tree_leaf_cells 0] 2] eq "" && [llength $group] > 1} {
      lappend fitted {*}[fit_leaves [split_groups $group 2]]
    } else {
      lappend fitted $group
    }
  }
  return $fitted
}

# Leaves are built first, then each level over the one below, until one buffer is left,
# which stands beside the multiplexer.
set reset_tree_buffers {}
set reset_tree_nets [list [$reset_root getName]]
set reset_tree_repeaters 0
set items [lmap iterm $loads {concat [inst_centre [$iterm getInst]] [list $iterm]}]
set levels 0
while {$levels == 0 || [llength $items] > 1} {
  set count [expr {int(ceil([llength $items] / double($reset_tree_fanout)))}]
  set groups [split_groups $items $count]
  set cells $reset_tree_cells
  if {$levels == 0} {
    set groups [fit_leaves $groups]
    set cells $reset_tree_leaf_cells
  }
  set next {}
  foreach group $groups {
    lassign [group_driver $group $cells [expr {$levels > 0}]] x y master
    if {$master eq ""} {
      set master [lindex $cells end]
    }
    if {[llength $groups] == 1} {
      lassign [inst_centre $bypass] x y
      set master [lindex $cells end]
    }
    set buffer [add_tree_buffer $master $x $y NULL]
    set net [[$buffer findITerm X] getNet]
    foreach item $group {
      lassign $item item_x item_y iterm
      if {$levels == 0} {
        $iterm connect $net
      } else {
        add_link $net [list $x $y] [list $item_x $item_y] $iterm
      }
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  set items $next
  incr levels
}
[lindex $items 0 2] connect $reset_root
set_dont_touch [get_cells $reset_tree_buffers]
set_dont_touch [get_nets $reset_tree_nets]
puts [format "reset tree from %s: %d loads, %d buffers in %d levels and %d repeaters, replacing %d" \
  [$bypass getName] [llength $loads] [expr {[llength $reset_tree_buffers] - $reset_tree_repeaters}] $levels \
  $reset_tree_repeaters [llength $old_buffers]]

detailed_placement
global_connect

# The memory clock pins leave the clock net while the tree is built, so that the
# builder does not balance them against the registers. They hang from the root later.
set memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_clock_pins $iterm
  }
}
foreach iterm $memory_clock_pins {
  $iterm disconnect
}
puts "memory clock pins: [llength $memory_clock_pins]"

# Root buffer at the die centre. The tree builder adds its own buffer at the south pin,
# which drives the trunk up to the root.
set root [insert_buffer -net [$clock_net getName] -buffer_cell $clock_root_cell \
  -location [list $centre_x $centre_y] -buffer_name clk_root -net_name clk_tree]
set_dont_touch $root
if {$plan_form ne ""} {
  source $flow_dir/trials/clock_plan.tcl
}
detailed_placement
global_connect

estimate_parasitics -placement
if {$plan_form eq ""} {
  clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell {*}$clock_tree_options \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
  report_cts
} else {
  source $flow_dir/trials/clock_plan_tree.tcl
}

# A clock gate on a net that also drives tree buffers makes that net a leaf, which the
# router may take up to Metal5 over a macro. Such a gate gets a buffer of its own beside it.
set gate_buffers {}
set gate_buffers_moved_up 0
set grown_nets [dict create]
if {$clock_gate_buffers} {
  # depth of each net of the clk tree below the port, and its tree buffer loads
  set net_depth [dict create [$clock_net getName] 0]
  set level [list $clock_net]
  set depth 0
  while {[llength $level]} {
    incr depth
    set next {}
    foreach tree_net $level {
      foreach iterm [$tree_net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] getName] ni $clock_cells} {
          continue
        }
        set load_net [output_net $load]
        if {$load_net ne "NULL" && ![dict exists $net_depth [$load_net getName]]} {
          dict set net_depth [$load_net getName] $depth
          lappend next $load_net
        }
      }
    }
    set level $next
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_cells} {
        set drives_buffers 1
      }
    }
    if {!$drives_buffers} {
      continue
    }
    set box [$inst getBBox]
    set buffer [insert_buffer -buffer_cell $clock_gate_buffer_cell \
      -load_pins [list [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]] \
      -buffer_name clk_gate_buffer -net_name clk_gate_net]
    lappend gate_buffers $buffer

    # The buffer adds a stage that the builder did not balance, which put 16 gated groups
    # of the dual base 0.13 to 0.19 ns late (run dual-pass-c). It takes its clock from the
    # net ahead of the tree buffer that drove the gate instead, one stage earlier. Where
    # that net already has eight loads, the kit's fanout limit, the nearest net of the
    # same depth with room serves: both two-lane layouts of run layout-2.2 broke the limit.
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $clock_cells} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    if {[input_loads $upstream] >= $clock_fanout_max} {
      if {![dict exists $net_depth [$upstream getName]]} {
        continue
      }
      set upstream_depth [dict get $net_depth [$upstream getName]]
      lassign [$inst getLocation] gate_x gate_y
      set nearest ""
      dict for {name depth} $net_depth {
        set candidate [$block findNet $name]
        if {$depth != $upstream_depth || [input_loads $candidate] >= $clock_fanout_max} {
          continue
        }
        foreach iterm [$candidate getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
              set nearest $candidate
              set nearest_distance $distance
            }
          }
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set upstream $nearest
    }
    set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $upstream
    dict set grown_nets [$upstream getName] 1
    incr gate_buffers_moved_up
  }
  puts "clock gate buffers: [llength $gate_buffers], $gate_buffers_moved_up of them on the net one stage up"

  # The builder sized each tree buffer for its own loads. A sg13g2_buf_4 that took six
  # moved gate buffers up to 880 um away put map buffer entries 0.39 ns late in the dual
  # mitigation revision (run layout-2.3a), so a driver that gains loads is made the largest.
  set drivers_upsized 0
  set largest [[ord::get_db] findMaster [lindex $clock_cells end]]
  foreach name [dict keys $grown_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $clock_cells && [$driver getMaster] ne $largest} {
        $driver swapMaster $largest
        incr drivers_upsized
      }
    }
  }
  puts "clock tree drivers made [$largest getName] for the gate buffers: $drivers_upsized"
}

# memory tree: a tap beside the root, a buffer in each channel and one at each macro's pins
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::memory_tree $name
  return $output
}
set memory_tree {}
set root_net [[[$block findInst [get_full_name $root]] findITerm X] getNet]
set tap_net [add_clock_buffer clk_memory_tap $memory_clock_cell [expr {$centre_x + 2 * $site_width}] $centre_y $root_net]

# each macro's pins face a channel, or the root's own strip
set core_y [ord::dbu_to_microns [$core_box yMin]]
set channels [dict create \
  north [list [expr {$core_y + $channel_north_bottom - $macro_halo}] [expr {$core_y + $channel_north_top + $macro_halo}]] \
  south [list [expr {$core_y + $channel_south_bottom - $macro_halo}] [expr {$core_y + $channel_south_top + $macro_halo}]]]
set macro_pins [dict create]
foreach iterm $memory_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set macro_groups [dict create]
dict for {inst pins} $macro_pins {
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $pins]}]
  }
  set group root
  dict for {channel span} $channels {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      set group $channel
    }
  }
  # step out of the macro and its halo on the side that the pins face
  set box [$inst getBBox]
  set distances [dict create \
    south [expr {$y - [ord::dbu_to_microns [$box yMin]]}] north [expr {[ord::dbu_to_microns [$box yMax]] - $y}] \
    west [expr {$x - [ord::dbu_to_microns [$box xMin]]}] east [expr {[ord::dbu_to_microns [$box xMax]] - $x}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  set step [expr {$macro_halo + $row_height}]
  switch $side {
    south { set y [expr {$y - $step}] }
    north { set y [expr {$y + $step}] }
    west { set x [expr {$x - $step}] }
    east { set x [expr {$x + $step}] }
  }
  dict lappend macro_groups $group [list $inst $pins $x $y]
}

dict for {group macros} $macro_groups {
  if {$group eq "root"} {
    set group_net $tap_net
  } else {
    set span [dict get $channels $group]
    set group_y [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set group_net [add_clock_buffer clk_memory_$group $memory_clock_cell $centre_x $group_y $tap_net]
  }
  foreach macro $macros {
    lassign $macro inst pins x y
    set leaf_name clk_memory_[string map {[ _ ] _ . _ \\ {}} [$inst getName]]
    set leaf_net [add_clock_buffer $leaf_name $memory_leaf_cell $x $y $group_net]
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
  }
  puts "memory clock $group: [llength $macros] macros"
}
set_dont_touch [get_cells $memory_tree]
detailed_placement
global_connect

# timing with the tree: port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "tree built, before repair"
foreach scene $scenes {
  puts [format "%-12s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

set hold_buffers_before [hold_buffers]
if {$::env(STAGE) in $hold_repair_stages} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $flow_dir/report.tcl
puts [exec cat $results/figures.txt]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/hold_paths.rpt

check_spares
write_db $results/$design_name.odb
