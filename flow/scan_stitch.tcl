set block [ord::get_db_block]
set scan_master_names [dict values $scan_masters]

source $flow_dir/clock_trace.tcl

# a synchronizer's first stage by its name, or a flop that captures another clock's data
proc crossing_end {inst} {
  if {[regexp $::sync_first_stage [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[dict exists $::flop_clocks $driver]} {
      return [expr {[dict get $::flop_clocks $driver] ne [dict get $::flop_clocks $inst]}]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# remove a cell that drives nothing, and so on back along its inputs
proc remove_unloaded {inst} {
  while {$inst ne ""} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          return
        }
      } else {
        lappend inputs $net
      }
    }
    odb::dbInst_destroy $inst
    set inst ""
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set inst [$iterm getInst]
        }
      }
    }
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan flops by clock domain, with their places; spare flops join no chain
set domains {}
set flop_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_master_names || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_clocks} {
    error "scan flop [$inst getName] has clock '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
  dict set flop_clocks $inst $clock
}

# Order each domain in bands across the core, back and forth, and cut it into
# chains of equal length.
set band [ord::microns_to_dbu $scan_row_band]
set chains {}
foreach clock [lsort -unique $scan_clocks] {
  set chain_indexes [lsearch -all $scan_clocks $clock]
  set flops [dict get $domains $clock]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? 100000000 - $x : $x}]
    lappend keyed [list [expr {$row * 100000000 + $along}] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  set count [llength $chain_indexes]
  set total [llength $ordered]
  set start 0
  set position 0
  foreach index $chain_indexes {
    set length [expr {$total / $count + ($position < $total % $count)}]
    incr position
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # no chain ends on a synchronizer's first stage or another crossing's capture flop
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [crossing_end [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]]
    }
    dict set chains $index $chain
  }
}

# scan enable to every flop
set enable_net [port_net $block $scan_enable_port]
foreach inst [lmap entry [concat {*}[dict values $domains]] {lindex $entry 0}] {
  [$inst findITerm SCE] connect $enable_net
}

# chains from scan_in to scan_out, where an and gate with scan_en replaces the tie, so that
# scan_out stays low outside shift as the interface states
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
dict for {index chain} $chains {
  set previous [port_net $block "$scan_in_port\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $q connect $previous
    }
  }

  set out_net [port_net $block "$scan_out_port\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  puts [format "scan chain %d: %s, %d flops, ends on %s" $index [lindex $scan_clocks $index] [llength $chain] [[lindex $chain end] getName]]
}
