source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
source $flow_dir/spare_patch.tcl
set_thread_count $::env(THREADS)

# The router moves the wires of neighbouring nets whatever their status, so the
# patch is routed in a session of its own on the start layout's DEF, in which
# every wire that stays is held as special wiring. A net that only loses pins
# keeps its wires but the branches to those pins. A net that gains a pin keeps
# its wires too, and is routed from the new pin to a tap on its nearest wire
# segment. New nets, and nets drawn only on the patch's layers and below, are
# routed whole.
read_def $::env(START_DEF)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set patch_layers [split $::env(PATCH_LAYERS) -]
lassign $patch_layers patch_bottom patch_top

set operations [read_patch $::env(PATCH_FILE)]

# layers on which dead branches may be cut back: the patch's own and those below
set trim_layers {}
set patch_layers_all {}
foreach layer [[ord::get_db_tech] getLayers] {
  lappend trim_layers [$layer getName]
  if {[$layer getName] eq $patch_bottom || [llength $patch_layers_all]} {
    lappend patch_layers_all [$layer getName]
  }
  if {[$layer getName] eq $patch_top} {
    break
  }
}

# wires and open ends of the nets that the patch changes, before it
set before [dict create]
foreach operation $operations {
  set nets {}
  switch [lindex $operation 0] {
    cut { lappend nets [[patch_pin $block [lindex $operation 1]] getNet] }
    join {
      lappend nets [$block findNet [lindex $operation 2]] [[patch_pin $block [lindex $operation 1]] getNet]
    }
  }
  foreach net $nets {
    if {$net eq "NULL" || [dict exists $before [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set elements [wire_elements [$net getWire]]
    dict set before [$net getName] [list $elements [open_ends $elements [net_pin_boxes $net]]]
  }
}

# the shapes of each pin that the patch cuts, by the net that it leaves
set cut_boxes [dict create]
foreach operation $operations {
  if {[lindex $operation 0] ne "cut"} {
    continue
  }
  set iterm [patch_pin $block [lindex $operation 1]]
  foreach box [net_pin_boxes [$iterm getNet]] {
    if {[lindex $box 5] eq [$iterm getName]} {
      dict lappend cut_boxes [[$iterm getNet] getName] $box
    }
  }
}

set touched [apply_patch $block $operations]
puts "patch: nets changed: [llength $touched] ([join $touched {, }])"

# every other net's wires as special wiring, patches included
proc hold_net {net special} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  set count 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "[$net getName]: block via [[$shape getVia] getName] is not handled"
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  set tech [[$net getBlock] getTech]
  foreach element [wire_elements $wire] {
    if {[lindex $element 0] eq "rect"} {
      lassign $element - layer - x y x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  if {$special} {
    $net setSpecial
  }
  return $count
}

# the box of a segment as drawn: its width, and half of it beyond each end
proc segment_box {element} {
  lassign $element - layer - x1 y1 ext1 x2 y2 ext2
  set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
  foreach name {ext1 ext2} {
    if {[set $name] eq ""} {
      set $name $half
    }
  }
  if {$y1 == $y2} {
    return [list [expr {min($x1 - $ext1, $x2 - $ext2)}] [expr {$y1 - $half}] \
      [expr {max($x1 + $ext1, $x2 + $ext2)}] [expr {$y1 + $half}]]
  }
  return [list [expr {$x1 - $half}] [expr {min($y1 - $ext1, $y2 - $ext2)}] \
    [expr {$x1 + $half}] [expr {max($y1 + $ext1, $y2 + $ext2)}]]
}

# whether an element on Metal1 or Metal2 lies over one of the pin boxes, or
# within the room that a via on the pin needs
proc over_pins {element boxes} {
  set margin [ord::microns_to_dbu 0.2]
  switch [lindex $element 0] {
    seg {
      set layers [list [lindex $element 1]]
      lassign [segment_box $element] x1 y1 x2 y2
    }
    via {
      set via [[ord::get_db_tech] findVia [lindex $element 1]]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      lassign [lrange $element 3 4] x1 y1
      lassign [list $x1 $y1] x2 y2
    }
    rect {
      set layers [list [lindex $element 1]]
      lassign $element - - - x y dx1 dy1 dx2 dy2
      lassign [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]] x1 y1 x2 y2
    }
    default {
      return 0
    }
  }
  if {"Metal1" ni $layers && "Metal2" ni $layers} {
    return 0
  }
  foreach box $boxes {
    lassign $box - px1 py1 px2 py2
    if {$x2 >= $px1 - $margin && $x1 <= $px2 + $margin && $y2 >= $py1 - $margin && $y1 <= $py2 + $margin} {
      return 1
    }
  }
  return 0
}

# for each element, the piece of the wire that it belongs to and whether that
# piece reaches a pin, as {piece reaches}
proc wire_pieces {elements boxes} {
  set count [llength $elements]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  proc piece_root {index} {
    upvar 1 parent parent
    while {$parent($index) != $index} {
      set index $parent($index)
    }
    return $index
  }
  for {set index 0} {$index < $count} {incr index} {
    foreach end [element_ends [lindex $elements $index]] {
      for {set other 0} {$other < $count} {incr other} {
        if {$other != $index && [element_touches [lindex $elements $other] {*}$end]} {
          set parent([piece_root $index]) [piece_root $other]
        }
      }
    }
    if {[lindex $elements $index 0] eq "rect"} {
      lassign [lindex $elements $index] - layer - x y
      for {set other 0} {$other < $count} {incr other} {
        if {$other != $index && [lindex $elements $other 0] ne "rect" && [element_touches [lindex $elements $other] $layer $x $y]} {
          set parent([piece_root $index]) [piece_root $other]
        }
      }
    }
  }
  set reaches [dict create]
  for {set index 0} {$index < $count} {incr index} {
    foreach end [element_ends [lindex $elements $index]] {
      if {[end_on_pin $end $boxes] ne ""} {
        dict set reaches [piece_root $index] 1
      }
    }
  }
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set root [piece_root $index]
    lappend pieces [list $root [dict exists $reaches $root]]
  }
  return $pieces
}

set kept_wires [dict create]
set kept_open [dict create]
set apart {}
set taps 0
set pin_boxes [dict create]
set routed {}
set record [open $results/patch_trim.txt w]
foreach name $touched {
  set net [$block findNet $name]
  set boxes [net_pin_boxes $net]
  dict set pin_boxes $name $boxes
  if {![dict exists $before $name]} {
    lappend routed $name
    continue
  }
  lassign [dict get $before $name] elements open

  # a net drawn only on the trim layers is routed again whole
  set low 1
  foreach layer [element_layers $elements] {
    if {$layer ni $trim_layers} {
      set low 0
    }
  }
  if {$low} {
    puts $record "$name: [llength $elements] shapes on [join [element_layers $elements] { }], routed again whole"
    write_elements $net {}
    lappend routed $name
    continue
  }
  lassign [trim_elements $elements $boxes $open $trim_layers] kept removed
  dict set kept_wires $name $kept
  set stub_ends [open_ends $kept $boxes]
  dict set kept_open $name [lmap item $stub_ends {lindex $kept [lindex $item 0]}]
  puts $record "$name: [llength $elements] shapes, [llength $removed] removed on [join [element_layers $removed] { }]"
  foreach element $removed {
    puts $record "  removed $element"
  }
  foreach item $stub_ends {
    puts $record "  open end of a stub that stays: [lindex $item 1]"
  }

  # A kept wire on Metal1 or Metal2 over a pin that the net lost shuts that pin
  # in, since a cell pin is reached on the one track above it. Such shapes go,
  # and the net is routed again across each gap that they leave.
  set gap_ends {}
  if {[dict exists $cut_boxes $name]} {
    set stub_pairs [lmap item $stub_ends {list [lindex $kept [lindex $item 0]] [lindex $item 1]}]
    set blocking [lmap element $kept {
      expr {[over_pins $element [dict get $cut_boxes $name]] ? $element : [continue]}
    }]
    set removed_over $blocking
    # A via left at a gap would stand alone on one of its layers, too small
    # for the minimum area, so the gap ends on the wire beyond it. Patches
    # whose point no longer carries a shape go too.
    while {[llength $blocking]} {
      set kept [lmap element $kept {expr {$element in $blocking ? [continue] : $element}}]
      set gap_ends {}
      set blocking {}
      foreach item [open_ends $kept $boxes] {
        set pair [list [lindex $kept [lindex $item 0]] [lindex $item 1]]
        if {$pair in $stub_pairs} {
          continue
        }
        set on_trim 1
        foreach layer [element_layers [list [lindex $pair 0]]] {
          if {$layer ni $trim_layers} {
            set on_trim 0
          }
        }
        if {[lindex $pair 0 0] eq "via" && $on_trim} {
          lappend blocking [lindex $pair 0]
        } elseif {[lindex $pair 1 0] ni $patch_layers} {
          error "patch: $name has a gap end on [lindex $pair 1 0], outside the patch's layers"
        } else {
          lappend gap_ends $pair
        }
      }
      lappend removed_over {*}$blocking
    }
    set kept [lmap element $kept {
      if {[lindex $element 0] eq "rect"} {
        lassign $element - layer - x y
        set carried 0
        foreach other $kept {
          if {[lindex $other 0] ne "rect" && [element_touches $other $layer $x $y]} {
            set carried 1
            break
          }
        }
        if {!$carried} {
          lappend removed_over $element
          continue
        }
      }
      set element
    }]
    set blocking $removed_over
    if {[llength $blocking]} {
      dict set kept_wires $name $kept

      # A piece that reaches no pin is a dead stub: its gap ends stay open.
      set pieces [wire_pieces $kept $boxes]
      set live_ends {}
      foreach pair $gap_ends {
        set piece [lindex $pieces [lsearch -exact $kept [lindex $pair 0]]]
        if {[lindex $piece 1]} {
          lappend live_ends $pair
        } else {
          dict lappend kept_open $name [lindex $pair 0]
          puts $record "  open end of a dead piece that stays: [lindex $pair 1]"
        }
      }
      set gap_ends $live_ends
      puts $record "  [llength $blocking] shapes over its cut pins taken away, [llength $gap_ends] gap ends"
      foreach element $blocking {
        puts $record "  over a cut pin: $element"
      }
    }
  }

  # pins that no kept wire reaches
  set reached {}
  foreach element $kept {
    foreach end [element_ends $element] {
      lappend reached [end_on_pin $end $boxes]
    }
  }
  set loose {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getName] ni $reached} {
      lappend loose $iterm
    }
  }
  write_elements $net $kept
  if {![llength $loose] && ![llength $gap_ends]} {
    hold_net $net 1
    continue
  }

  # the tap: the kept segment on the patch's layers nearest the loose pins
  set terminals {}
  if {[llength $loose]} {
    set best ""
    foreach iterm $loose {
      lassign [$iterm getAvgXY] - px py
      foreach element $kept {
        if {[lindex $element 0] ne "seg" || [lindex $element 1] ni $patch_layers} {
          continue
        }
        lassign [segment_box $element] x1 y1 x2 y2
        set distance [expr {max(0, $x1 - $px, $px - $x2) + max(0, $y1 - $py, $py - $y2)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $element]
        }
      }
    }
    if {$best eq ""} {
      error "patch: $name has no wire on $patch_layers to tap"
    }
    lassign $best distance tap
    puts $record "  tap on $tap, [format %.1f [expr {$distance / 1000.0}]] um from the new pin"
    lappend terminals [list [lindex $tap 1] {*}[segment_box $tap]]
  }

  # each end at a gap, as a square of the wire's width, so that the new wire
  # meets the kept one at its end
  foreach pair $gap_ends {
    lassign [lindex $pair 1] layer x y
    set half [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
    lappend terminals [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    puts $record "  gap end at [lindex $pair 1]"
  }

  # The kept pins leave the net for this session, so that only the new pin and
  # the gaps are routed. The router then reports those pins under the held vias
  # as shorts and small Metal1 areas, which the layout does not have.
  hold_net $net 0
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && $iterm ni $loose} {
      foreach box $boxes {
        if {[lindex $box 5] eq [$iterm getName]} {
          lappend apart [list $name [$iterm getName] {*}[lrange $box 1 4]]
        }
      }
      $iterm disconnect
    }
  }
  foreach terminal $terminals {
    set bterm [odb::dbBTerm_create $net eco_tap_[incr ::taps]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer [lindex $terminal 0]] {*}[lrange $terminal 1 4]
    $bpin setPlacementStatus FIRM
  }
  lappend routed $name
}
close $record

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_net $net 1]
  incr held
}
puts "patch: nets held as special wiring: $held, $shapes shapes"
puts "patch: nets to route: [join $routed {, }]"

# Twice the minimum spacing keeps the patch's coupling onto the held
# neighbours near what they had before.
create_ndr -name patch_spacing -spacing [join [lmap layer $trim_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  expr {[$tech_layer getType] eq "ROUTING" && $layer in $patch_layers_all ?
    "$layer [expr {2 * [ord::dbu_to_microns [$tech_layer getSpacing]]}]" : [continue]}
}]]
foreach name $routed {
  assign_ndr -ndr patch_spacing -net $name
}

set_routing_layers -signal $::env(PATCH_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $patch_bottom -top_routing_layer $patch_top \
  -output_drc $results/patch_drc.rpt -verbose 1

# The router's markers: those on the pins that left their net for this
# session are set aside, every other one stops the run.
set markers 0
set set_aside 0
set handle [open $results/patch_drc.rpt]
set report [read $handle]
close $handle
foreach {- kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
    {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} \
    $report] {
  incr markers
  set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
  set pins [regexp -all -inline {iterm:\S+} $sources]
  set explained 0
  foreach item $apart {
    lassign $item net pin px1 py1 px2 py2
    set inside [expr {$x2 * 1000 >= $px1 && $x1 * 1000 <= $px2 && $y2 * 1000 >= $py1 && $y1 * 1000 <= $py2}]
    set pin_text [string map {\\ {}} [join $pins]]
    if {$layer eq "Metal1" && $inside && $nets eq [list net:$net]
        && ($pin_text eq "" || $pin_text eq [string map {\\ {}} "iterm:$pin"])} {
      set explained 1
      break
    }
  }
  if {$explained} {
    incr set_aside
  } else {
    error "patch: the router left $kind on $layer at ($x1 $y1) ($x2 $y2) from $sources"
  }
}
if {$markers != [regexp -all {violation type:} $report]} {
  error "patch: $results/patch_drc.rpt has markers that were not read"
}
puts "patch: router markers: $markers, all on pins that left their net for this session"

# Each changed net's wire is its kept shapes and the new route. They must reach
# every pin with no open end.
set handle [open $results/patch_wires.tcl w]
puts $handle "# wires of the patched nets, written by the patch's routing session"
foreach name $touched {
  set net [$block findNet $name]
  set elements {}
  set allowed {}
  if {[dict exists $kept_wires $name]} {
    set elements [dict get $kept_wires $name]
    set allowed [dict get $kept_open $name]
  }
  set added {}
  if {$name in $routed} {
    if {[$net getWire] eq "NULL"} {
      error "patch: $name was not routed"
    }
    set added [wire_elements [$net getWire]]
  }
  set all [concat $elements $added]
  set boxes [dict get $pin_boxes $name]
  set open [open_ends $all $boxes]
  foreach item $open {
    if {[lindex $all [lindex $item 0]] ni $allowed} {
      error "patch: $name has an open end at [lindex $item 1]"
    }
  }
  set reached {}
  foreach element $all {
    foreach end [element_ends $element] {
      lappend reached [end_on_pin $end $boxes]
    }
  }
  foreach pin [lsort -unique [lmap box $boxes {lindex $box 5}]] {
    if {$pin ni $reached} {
      error "patch: no wire of $name reaches $pin"
    }
  }
  puts "patch: $name keeps [llength $elements] shapes and adds [llength $added] on [join [element_layers $added] { }]"
  puts $handle [list dict set patch_wires $name $all]
}
close $handle
