source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_patch.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set patch_layers [split $::env(PATCH_LAYERS) -]
set gate_master sg13g2_slgcp_1
set fanout_limit 8
set near_limit [ord::microns_to_dbu $::env(PATCH_REACH)]

# nets of a buffer tree from its port, with their polarity
proc tree_nets {block port} {
  set nets [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    }
  }
  return $nets
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# segments of a net's wire on the patch layers, as boxes
proc tap_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  foreach element [wire_elements [$net getWire]] {
    if {[lindex $element 0] eq "seg" && [lindex $element 1] in $::patch_layers} {
      lappend boxes [segment_box $element]
    }
  }
  return $boxes
}

proc segment_box {element} {
  lassign $element - layer - x1 y1 ext1 x2 y2 ext2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc box_distance {box x y} {
  lassign $box x1 y1 x2 y2
  return [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_gate_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq $::gate_master && [[$iterm getMTerm] getName] eq "SCE"}]
}

# A scan-out gate passes its chain's last register to scan_out while both scan
# inputs are high, so either tree serves its enable.
proc is_scan_out_pin {iterm} {
  return [string match scan_out_gate_* [[$iterm getInst] getName]]
}

proc is_buffer {inst} {
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"}]
}

set scan_en_nets [tree_nets $block scan_en]
set scan_mode_nets [tree_nets $block scan_mode]
set port_net [[[$block findBTerm scan_mode] getNet] getName]

# Every net of the scan_mode tree takes a role: scan_en or scan_mode. A gate's
# test pin on a scan_mode net moves to a scan_en net, another load on a scan_en
# net moves to a scan_mode net, and a buffer between nets of different roles
# moves its input. Scan-out gates stay where they are on either. The roles are
# chosen for the fewest moves, bottom up from the leaves, and a tie goes to
# scan_en, so that a net keeps its wires with its gates rather than with a lone
# scan-out gate or reset bypass, whose antenna ratio would then carry the whole
# net. The port's net stays scan_mode, and a net whose other loads find no
# scan_mode net within reach stays scan_mode too.
set infinite 1000000
set forbidden {}
proc role_cost {net_name role} {
  set key $net_name/$role
  if {[info exists ::cost($key)]} {
    return $::cost($key)
  }
  if {$role eq "scan_en" && ($net_name eq $::port_net || $net_name in $::forbidden)} {
    set ::cost($key) $::infinite
    return $::infinite
  }
  set total 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_gate_pin $iterm]} {
      incr total [expr {$role eq "scan_mode"}]
    } elseif {[is_scan_out_pin $iterm]} {
      continue
    } elseif {[is_buffer [$iterm getInst]]} {
      set child [[output_net [$iterm getInst]] getName]
      set other [expr {$role eq "scan_en" ? "scan_mode" : "scan_en"}]
      incr total [expr {min([role_cost $child $role], [role_cost $child $other] + 1)}]
    } else {
      incr total [expr {$role eq "scan_en"}]
    }
  }
  set ::cost($key) [expr {min($total, $::infinite)}]
  return $::cost($key)
}

proc assign_roles {net_name role} {
  dict set ::roles $net_name $role
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal] && ![is_gate_pin $iterm] && [is_buffer [$iterm getInst]]} {
      set child [[output_net [$iterm getInst]] getName]
      set other [expr {$role eq "scan_en" ? "scan_mode" : "scan_en"}]
      set stay [role_cost $child $role]
      set switch [expr {[role_cost $child $other] + 1}]
      if {$switch < $stay || ($switch == $stay && $other eq "scan_en")} {
        assign_roles $child $other
      } else {
        assign_roles $child $role
      }
    }
  }
}

# wires on the patch layers of the nets that a pin may join
proc pool {nets roles role} {
  set taps [dict create]
  dict for {name inverted} $nets {
    if {$roles ne "" && [dict get $roles $name] ne $role} {
      continue
    }
    # A port's own net is left out, since a load there changes what the chip
    # drives, ahead of the port buffer.
    set net [[ord::get_db_block] findNet $name]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set free [expr {$::fanout_limit - [input_count $net]}]
    set boxes [tap_boxes $net]
    if {$free > 0 && [llength $boxes]} {
      dict set taps $name [list $inverted $free $boxes]
    }
  }
  return $taps
}

proc nearest {taps inverted x y} {
  set best {}
  dict for {name item} $taps {
    lassign $item polarity - boxes
    if {$polarity != $inverted} {
      continue
    }
    set distance [tcl::mathfunc::min {*}[lmap box $boxes {box_distance $box $x $y}]]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return $best
}

proc loads_below {net} {
  set counts [dict create gates 0 scan_out 0]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_gate_pin $iterm]} {
      dict incr counts gates
    } elseif {[is_scan_out_pin $iterm]} {
      dict incr counts scan_out
    } elseif {[is_buffer [$iterm getInst]]} {
      set below [loads_below [output_net [$iterm getInst]]]
      dict incr counts gates [dict get $below gates]
      dict incr counts scan_out [dict get $below scan_out]
    }
  }
  return $counts
}

# the pins that move, as INSTANCE/PIN, its net, the net's polarity, x, y and the tree joined
proc moves {} {
  set moves {}
  dict for {name role} $::roles {
    set inverted [dict get $::scan_mode_nets $name]
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_gate_pin $iterm]} {
        if {$inverted} {
          error "scan capture patch: [[$iterm getInst] getName]/SCE is on an inverted scan_mode net"
        }
        set to [expr {$role eq "scan_mode" ? "scan_en" : ""}]
      } elseif {[is_scan_out_pin $iterm]} {
        set to ""
      } elseif {[is_buffer [$iterm getInst]]} {
        set child_role [dict get $::roles [[output_net [$iterm getInst]] getName]]
        set to [expr {$child_role ne $role ? $child_role : ""}]
      } else {
        set to [expr {$role eq "scan_en" ? "scan_mode" : ""}]
      }
      if {$to ne ""} {
        lassign [$iterm getAvgXY] - x y
        lappend moves [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $name $inverted $x $y $to]
      }
    }
  }
  return [lsort -index 0 $moves]
}

while {1} {
  array unset cost
  set roles [dict create]
  assign_roles $port_net scan_mode
  set scan_mode_pool [pool $scan_mode_nets $roles scan_mode]
  set added {}
  foreach move [moves] {
    lassign $move pin from inverted x y to
    if {$to eq "scan_mode" && ([nearest $scan_mode_pool $inverted $x $y] eq ""
        || [lindex [nearest $scan_mode_pool $inverted $x $y] 0] > $near_limit)} {
      lappend added $from
    }
  }
  if {![llength $added]} {
    break
  }
  lappend forbidden {*}[lsort -unique $added]
}
set movers [moves]

# Every gate must end on scan_en and no buffer without load.
set gate_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    incr gate_total
  }
}
set on_scan_en 0
dict for {name role} $roles {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr on_scan_en [expr {[is_gate_pin $iterm] && $role eq "scan_en"}]
      incr loads [expr {[is_gate_pin $iterm] ? $role eq "scan_en" : 1}]
    }
  }
}
set gate_moves [llength [lmap move $movers {expr {[string match */SCE [lindex $move 0]] ? 1 : [continue]}}]]
if {$on_scan_en + $gate_moves != $gate_total} {
  error "scan capture patch: $on_scan_en gates on converted nets and $gate_moves moved, of $gate_total"
}

# each pin and a net of its tree and polarity by distance, shortest first while the net has room
set pools [dict create scan_en [pool $scan_en_nets "" scan_en] scan_mode [pool $scan_mode_nets $roles scan_mode]]
set pairs {}
foreach mover $movers {
  lassign $mover pin - inverted x y to
  dict for {net item} [dict get $pools $to] {
    lassign $item polarity free boxes
    if {$polarity != $inverted} {
      continue
    }
    set distance [tcl::mathfunc::min {*}[lmap box $boxes {box_distance $box $x $y}]]
    if {$distance <= $near_limit} {
      lappend pairs [list $distance $pin $net $to]
    }
  }
}
set pairs [lsort -index 2 $pairs]
set pairs [lsort -index 1 $pairs]
set pairs [lsort -integer -index 0 $pairs]
set room [dict create]
dict for {to taps} $pools {
  dict for {net item} $taps {
    dict set room $to/$net [lindex $item 1]
  }
}
set chosen [dict create]
foreach pair $pairs {
  lassign $pair distance pin net to
  if {[dict exists $chosen $pin] || [dict get $room $to/$net] <= 0} {
    continue
  }
  dict set chosen $pin [list $net $distance]
  dict incr room $to/$net -1
}

# every scan-out gate on one tree
set scan_out_roles [dict create scan_en 0 scan_mode 0]
dict for {name role} $roles {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal] && [is_scan_out_pin $iterm]} {
      dict incr scan_out_roles $role
    }
  }
}
puts "scan capture patch: scan-out gates on scan_en [dict get $scan_out_roles scan_en], on scan_mode [dict get $scan_out_roles scan_mode]"
if {[dict get $scan_out_roles scan_mode]} {
  error "scan capture patch: [dict get $scan_out_roles scan_mode] scan-out gates would stay on scan_mode, so scan_out\
    would follow two enables"
}

# the list
set variant $::env(VARIANT)
set handle [open $::env(PATCH_LIST) w]
puts $handle "# metal-only change of the $variant level, release 2.1: every clock gate's test pin on scan_en"
puts $handle "# Generated by flow/scan_capture_patch.tcl from release 2.0's routed layout of the level"
puts $handle "# (make patch-list VARIANT=$variant). Each moving pin joins the nearest net of its new tree"
puts $handle "# and polarity with room under the fanout limit of $fanout_limit, measured to that net's wire"
puts $handle "# on [join $patch_layers { and }]."
set longest 0
foreach mover $movers {
  lassign $mover pin from inverted - - to
  if {![dict exists $chosen $pin]} {
    error "scan capture patch: no $to net with room within $::env(PATCH_REACH) um of $pin"
  }
  lassign [dict get $chosen $pin] net distance
  set longest [expr {max($longest, $distance)}]
  set inst [$block findInst [lindex [split $pin /] 0]]
  if {[string match */SCE $pin] && [[$inst getMaster] getName] eq $gate_master} {
    set what "gate"
  } elseif {[is_buffer $inst]} {
    set below [loads_below [output_net $inst]]
    set what [format "%s %s and the %d gates and %d scan-out gates below it" [[$inst getMaster] getName] \
      [$inst getName] [dict get $below gates] [dict get $below scan_out]]
  } else {
    set what "[[$inst getMaster] getName]"
  }
  puts $handle ""
  puts $handle [format "# %s, from %s to %s, %.1f um" $what $from $to [ord::dbu_to_microns $distance]]
  puts $handle "cut   $pin"
  puts $handle "join  $pin  $net"
}
close $handle
set converted [llength [lmap {name role} $roles {expr {$role eq "scan_en" ? $name : [continue]}}]]
puts [format "scan capture patch: %d gates, %d of %d scan_mode nets to scan_en, %d pins moved, %d nets joined, longest reach %.1f um" \
  $gate_total $converted [dict size $roles] [llength $movers] \
  [llength [lsort -unique [lmap {pin item} $chosen {lindex $item 0}]]] [ord::dbu_to_microns $longest]]
