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
