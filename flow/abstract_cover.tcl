source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set report [open $results/cover.txt w]
set passed 0
set failed 0

read_db $::env(INPUT_DB)
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  error "the abstract $::env(ABSTRACT_LEF) holds no macro $design_name"
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc add_shape {name layer x0 y0 x1 y1} {
  if {$layer in $::layers} {
    dict lappend ::$name $layer [odb::newSetFromRect $x0 $y0 $x1 $y1]
  }
}

proc area {set} {
  set total 0.0
  foreach rect [odb::getRectangles $set] {
    set total [expr {$total + [$rect area]}]
  }
  return [expr {$total / double($::units) ** 2}]
}

# metal of the layout: wires, supply shapes, cells on Metal1 and macros where their views have shapes
# Via enclosures are left out, since each lies on a wire end or a supply shape.
set metal [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} {
        add_shape metal [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape metal [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set box [$inst getBBox]
  if {![$cell isBlock]} {
    add_shape metal Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  set used {}
  foreach obstruction [$cell getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL"} {
      lappend used [[$obstruction getTechLayer] getName]
    }
  }
  foreach mterm [$cell getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL"} {
          lappend used [[$geometry getTechLayer] getName]
        }
      }
    }
  }
  foreach layer [lsort -unique $used] {
    add_shape metal $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# what the abstract covers: obstructions and pins, the block's origin being the die's
set cover [dict create]
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] ne "NULL"} {
    add_shape cover [[$obstruction getTechLayer] getName] \
      [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        add_shape cover [[$geometry getTechLayer] getName] \
          [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      }
    }
  }
}

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [$master getWidth] || [$die yMax] != [$master getHeight]} {
  error "the layout's die [$die xMin] [$die yMin] [$die xMax] [$die yMax] is not the abstract's outline"
}

foreach layer $layers {
  set metal_sets [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
  set cover_sets [expr {[dict exists $cover $layer] ? [dict get $cover $layer] : {}}]
  set used [expr {[llength $metal_sets] ? [odb::orSets $metal_sets] : {}}]
  set used_area [expr {[llength $metal_sets] ? [area $used] : 0.0}]
  if {![llength $metal_sets]} {
    set outside 0.0
  } elseif {![llength $cover_sets]} {
    set outside $used_area
  } else {
    set outside [area [odb::subtractSet $used [odb::orSets $cover_sets]]]
  }
  set ok [expr {$outside == 0.0}]
  incr [expr {$ok ? "passed" : "failed"}]
  set line [format "%s cover %s: %d shapes of the layout, %.0f um2 of metal, %.3f um2 of it outside the abstract's obstructions and pins" \
    [expr {$ok ? "PASS" : "FAIL"}] $layer [llength $metal_sets] $used_area $outside]
  puts $report $line
  puts $line
}

puts $report "abstract-cover: $passed passed, $failed failed"
close $report
if {$failed} {
  exit 1
}
