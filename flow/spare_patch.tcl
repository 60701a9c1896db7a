# metal-only patch with spare cells: reading, applying and moving wires

proc patch_pin {block text} {
  if {![regexp {^(.+)/([^/]+)$} $text -> inst_name pin_name]} {
    error "patch: $text is not INSTANCE/PIN"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc read_patch {path} {
  set operations {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set verb [lindex $words 0]
    set arity [dict create use 2 cut 2 join 3]
    if {$verb eq "new" && [llength $words] >= 4} {
      lappend operations $words
    } elseif {[dict exists $arity $verb] && [llength $words] == [dict get $arity $verb]} {
      lappend operations $words
    } else {
      error "patch: line $number of $path not understood: $line"
    }
  }
  close $handle
  if {![llength $operations]} {
    error "patch: $path holds no operation"
  }
  return $operations
}

# a net is a tie when a tie cell drives it
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
  return $net
}

# Applies the patch and returns the names of the nets whose pins changed.
# Only spares named by 'use' may change, and only on pins that the patch names.
proc apply_patch {block operations} {
  set used {}
  set touched {}
  foreach operation $operations {
    lassign $operation verb first second
    switch $verb {
      use {
        set inst [$block findInst $first]
        if {$inst eq "NULL" || ![string match ${::spare_prefix}* $first]} {
          error "patch: $first is not a spare cell"
        }
        $inst setDoNotTouch 0
        lappend used $first
        puts "patch: uses $first ([[$inst getMaster] getName]) at [$inst getLocation]"
      }
      cut {
        set iterm [patch_pin $block $first]
        if {[$iterm getNet] eq "NULL"} {
          error "patch: $first is on no net"
        }
        set net [disconnect_pin $iterm]
        lappend touched [$net getName]
        puts "patch: cuts $first from [$net getName]"
      }
      join {
        set iterm [patch_pin $block $first]
        set net [$block findNet $second]
        if {$net eq "NULL"} {
          error "patch: no net $second"
        }
        set inst_name [[$iterm getInst] getName]
        if {[$iterm getNet] ne "NULL"} {
          if {$inst_name ni $used || ![tie_net [$iterm getNet]]} {
            error "patch: $first is already on [[$iterm getNet] getName]"
          }
          lappend touched [[disconnect_pin $iterm] getName]
        }
        $iterm connect $net
        lappend touched $second
        puts "patch: joins $first to $second"
      }
      new {
        if {[$block findNet $first] ne "NULL"} {
          error "patch: net $first exists already"
        }
        set net [odb::dbNet_create $block $first]
        foreach text [lrange $operation 2 end] {
          set iterm [patch_pin $block $text]
          if {[$iterm getNet] ne "NULL"} {
            error "patch: $text is still on [[$iterm getNet] getName]"
          }
          $iterm connect $net
        }
        lappend touched $first
        puts "patch: new net $first joins [join [lrange $operation 2 end] {, }]"
      }
    }
  }
  foreach name $used {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        error "patch: output [[$iterm getMTerm] getName] of used spare $name drives nothing"
      }
    }
  }
  set ::patch_used_spares $used
  return [lsort -unique $touched]
}

# A wire as a list of elements, one shape each: a segment, a via or a patch.
#   seg LAYER TYPE X1 Y1 EXT1 X2 Y2 EXT2   (EXT is {} for the default half width)
#   via NAME TYPE X Y FROM                 (FROM is the layer that the path was on)
#   rect LAYER TYPE X Y DX1 DY1 DX2 DY2
# The router writes each segment as a path of its own, so junctions are not
# handled and stop the run.
proc wire_elements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set elements {}
  set layer ""
  set type ""
  set last {}
  while {1} {
    set code [$decoder next]
    switch $code {
      0 {
        set layer [[$decoder getLayer] getName]
        set type [$decoder getWireType]
        set last {}
      }
      4 - 5 {
        if {$code == 4} {
          lassign [$decoder getPoint] x y
          set ext {}
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $last]} {
          lappend elements [list seg $layer $type {*}$last $x $y $ext]
        }
        set last [list $x $y $ext]
      }
      7 {
        set via [$decoder getTechVia]
        lassign $last x y
        lappend elements [list via [$via getName] $type $x $y $layer]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
        set last [list $x $y {}]
      }
      8 {
        lassign $last x y
        lappend elements [list rect $layer $type $x $y {*}[$decoder getRect]]
      }
      9 - 10 - 11 { }
      12 { break }
      default { error "wire of [[$wire getNet] getName]: step $code is not handled" }
    }
  }
  return $elements
}

proc write_elements {net elements} {
  set tech [[$net getBlock] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {![llength $elements]} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach element $elements {
    switch [lindex $element 0] {
      seg {
        lassign $element - layer type x1 y1 ext1 x2 y2 ext2
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x1 $y1 {*}$ext1
        $encoder addPoint $x2 $y2 {*}$ext2
      }
      via {
        lassign $element - name type x y from
        $encoder newPath [$tech findLayer $from] $type
        $encoder addPoint $x $y
        $encoder addTechVia [$tech findVia $name]
      }
      rect {
        lassign $element - layer type x y dx1 dy1 dx2 dy2
        $encoder newPath [$tech findLayer $layer] $type
        $encoder addPoint $x $y
        $encoder addRect $dx1 $dy1 $dx2 $dy2
      }
    }
  }
  $encoder end
}

# the layers that elements draw on: routing layers, and the cut layer of each via
proc element_layers {elements} {
  set tech [ord::get_db_tech]
  set layers {}
  foreach element $elements {
    if {[lindex $element 0] eq "via"} {
      set via [$tech findVia [lindex $element 1]]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [lindex $element 1]
    }
  }
  return [lsort -unique $layers]
}

# the ends at which an element meets the rest of the net: layer, x and y
proc element_ends {element} {
  switch [lindex $element 0] {
    seg {
      lassign $element - layer - x1 y1 - x2 y2
      return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
    }
    via {
      lassign $element - name - x y
      set via [[ord::get_db_tech] findVia $name]
      return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
    }
  }
  return {}
}

proc element_touches {element layer x y} {
  switch [lindex $element 0] {
    seg {
      lassign $element - on - x1 y1 - x2 y2
      return [expr {$on eq $layer && $x >= min($x1, $x2) && $x <= max($x1, $x2)
        && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
    }
    via {
      foreach end [element_ends $element] {
        if {$end eq [list $layer $x $y]} {
          return 1
        }
      }
    }
  }
  return 0
}

# shapes of the pins on a net, as layer and box
proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set transform [[$iterm getInst] getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
          [$iterm getName]]
      }
    }
  }
  return $boxes
}

proc end_on_pin {end boxes} {
  lassign $end layer x y
  foreach box $boxes {
    lassign $box on x1 y1 x2 y2 name
    if {$on eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  return ""
}

# Ends that meet neither another element nor a pin, as {index end} pairs.
proc open_ends {elements boxes} {
  set open {}
  set index 0
  foreach element $elements {
    foreach end [element_ends $element] {
      if {[end_on_pin $end $boxes] ne ""} {
        continue
      }
      set met 0
      set other 0
      foreach neighbour $elements {
        if {$other != $index && [element_touches $neighbour {*}$end]} {
          set met 1
          break
        }
        incr other
      }
      if {!$met} {
        lappend open [list $index $end]
      }
    }
    incr index
  }
  return $open
}

proc removable {element open_end elements trim_layers} {
  foreach layer [element_layers [list $element]] {
    if {$layer ni $trim_layers} {
      return 0
    }
  }
  if {[lindex $element 0] ne "seg"} {
    return 1
  }
  foreach end [element_ends $element] {
    if {$end eq $open_end} {
      continue
    }
    foreach other $elements {
      if {$other ne $element && [element_touches $other {*}$end]} {
        foreach layer [element_layers [list $other]] {
          if {$layer ni $trim_layers} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

# Removes the branches that lead only to pins no longer on the net, from their
# open end back to where they meet the rest, with the patches left on their ends.
# Ends that were open before the patch are kept as they were.
#
# Only elements drawn on trim layers are removed, and a segment stays while its
# far end meets an element that stays. A dead branch on higher layers so stays
# as a stub on the live net, and the masks above the patch's layers keep their
# shapes.
proc trim_elements {elements boxes before trim_layers} {
  set kept_open {}
  foreach item $before {
    lappend kept_open [lindex $elements [lindex $item 0]]
  }
  set removed {}
  while {1} {
    set leaves {}
    foreach item [open_ends $elements $boxes] {
      set element [lindex $elements [lindex $item 0]]
      if {$element in $kept_open || ![removable $element [lindex $item 1] $elements $trim_layers]} {
        continue
      }
      lappend leaves [lindex $item 0]
    }
    if {![llength $leaves]} {
      break
    }
    foreach index [lsort -integer -decreasing -unique $leaves] {
      lappend removed [lindex $elements $index]
      set elements [lreplace $elements $index $index]
    }
  }
  # patches whose point no longer carries a shape of their layer
  set kept {}
  foreach element $elements {
    if {[lindex $element 0] eq "rect"} {
      lassign $element - layer - x y
      set carried 0
      foreach other $elements {
        if {[lindex $other 0] ne "rect" && [element_touches $other $layer $x $y]} {
          set carried 1
          break
        }
      }
      if {!$carried} {
        lappend removed $element
        continue
      }
    }
    lappend kept $element
  }
  return [list $kept $removed]
}
