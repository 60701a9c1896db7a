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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [expr {min(max($x, $core_left + $row_height), $core_right - $row_height)}]
  set y [expr {min(max($y, $core_bottom + $row_height), $core_top - $row_height)}]
  lappend port_buffers [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers]"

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
detailed_placement
global_connect

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_cells -root_buf $clock_root_cell \
  -sink_clustering_size $clock_cluster_size
report_cts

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

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
