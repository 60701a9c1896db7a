set block [ord::get_db_block]
set core [$block getCoreArea]
set scan_master_names [dict values $scan_masters]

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

# The AHB slave's registers stand in the lower half of the gap of the bus pins, so that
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
  if {[string match $bus_slave_pattern [$inst getName]]} {
    $group addInst $inst
    incr count
  }
}
puts "bus_slave: $count registers"
