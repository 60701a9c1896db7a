set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_master_names [dict values $scan_masters]
source $flow_dir/clock_trace.tcl

# flops on a port's net, through buffers
proc port_flops {net flop_masters direction} {
  set flops {}
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $flop_masters && $pin eq [expr {$direction eq "INPUT" ? "D" : "Q"}]} {
        lappend flops $inst
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm [expr {$direction eq "INPUT" ? "X" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return $flops
}

# logic back from the inputs of the seeds to other registers, macros, ports and ties
proc unit_cone {seeds} {
  set cone [dict create]
  set seed_set [dict create]
  foreach seed $seeds {
    dict set seed_set $seed 1
  }
  set queue $seeds
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $cone $inst]} {
      continue
    }
    dict set cone $inst 1
    if {![dict exists $seed_set $inst] && [regexp $::cone_stop_masters [[$inst getMaster] getName]]} {
      dict set cone $inst 0
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set driver_inst [$driver getInst]
        if {[[$driver getMTerm] getIoType] eq "OUTPUT" && ![[$driver getInst] isFixed]
            && ![[$driver_inst getMaster] isBlock]} {
          lappend queue $driver_inst
        }
      }
    }
  }
  return $cone
}

# ADC input and map output registers are kept in a strip at their pins
dict for {name setting} $port_register_regions {
  lassign $setting pattern x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach inst [port_flops [$bterm getNet] $scan_master_names [$bterm getIoType]] {
        $group addInst $inst
        incr count
      }
    }
  }
  puts "$name: $count registers"
}

# The AHB slave's registers stand in the lower part of the gap of the bus pins, so that
# the slave and its hclk tree stay at the pins. A free placement once carried the slave
# into the logic core, and its port nets then crowded the gap's mouth. Over the whole gap,
# with the bridge's hclk registers too, the cells and the wires through the gap overflowed
# its upper half.
lassign [dict get $regions $bus_region_gap] x0 y0 x1 y1
set y1 [expr {$y0 + $bus_region_share * ($y1 - $y0)}]
set region [odb::dbRegion_create $block bus_slave]
odb::dbBox_create $region \
  [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
  [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]
set group [odb::dbGroup_create $region bus_slave]
set count 0
foreach inst [$block getInsts] {
  set clock_iterm [$inst findITerm CLK]
  if {[string match $bus_slave_pattern [$inst getName]]} {
    $group addInst $inst
    incr count
  } elseif {$bus_region_clock ne "" && $clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"
            && ![string match ${spare_prefix}* [$inst getName]] && [clock_root [$clock_iterm getNet]] eq $bus_region_clock} {
    $group addInst $inst
    incr count
  }
}
puts "bus_slave: $count registers"

# With one lane the logic that feeds the slave's registers joins them. Left above the region,
# each register's output went up to that logic and its input came back down, and those wires
# overflowed the global route at the region's top edge (run gap-a).
if {$bus_slave_logic} {
  set logic 0
  dict for {inst member} [unit_cone [$group getInsts]] {
    if {$member && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr logic
    }
  }
  puts "bus_slave: $logic cells of the logic that feeds them"
}

# Unit regions of the two-lane engine. A region keeps out every cell that is not in its
# group, so each unit's group holds its registers and clock gates and the logic that feeds
# them alone, found back from their inputs to other registers, macros, ports and ties.
# Port registers keep the strip at their pins.
# A region with a density is cut back from its east end to hold its group at that density.
set unit_cones [dict create]
dict for {name setting} $unit_regions {
  set pattern [lindex $setting 0]
  set seeds {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend seeds $inst
    }
  }
  if {![llength $seeds]} {
    error "$name: no instance matches $pattern"
  }
  dict set unit_cones $name [list $seeds [unit_cone $seeds]]
}
dict for {name setting} $unit_regions {
  lassign [dict get $unit_cones $name] seeds cone
  set members {}
  set shared 0
  set area 0.0
  dict for {inst member} $cone {
    if {!$member || [$inst getGroup] ne "NULL"} {
      continue
    }
    set elsewhere 0
    dict for {other other_cone} $unit_cones {
      if {$other ne $name && [dict exists [lindex $other_cone 1] $inst] && [dict get [lindex $other_cone 1] $inst]} {
        set elsewhere 1
      }
    }
    if {$elsewhere} {
      incr shared
      continue
    }
    lappend members $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set area [expr {$area / [$block getDbUnitsPerMicron] ** 2}]

  lassign $setting pattern density
  set region [odb::dbRegion_create $block $name]
  foreach box [lrange $setting 2 end] {
    lassign $box x0 y0 x1 y1
    if {$density ne ""} {
      set x1 [expr {min($x1, $x0 + $area / ($density * ($y1 - $y0)))}]
    }
    odb::dbBox_create $region \
      [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
      [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]
    puts [format "%s: box %.1f %.1f %.1f %.1f" $name $x0 $y0 $x1 $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s: %d cells, %.0f um2, %d in the cone of another unit left out" $name [llength $members] $area $shared]
}
