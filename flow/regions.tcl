set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# region boxes in database units
set boxes {}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  dict set boxes $name [list \
    [expr {$core_x + [ord::microns_to_dbu $x0]}] [expr {$core_y + [ord::microns_to_dbu $y0]}] \
    [expr {$core_x + [ord::microns_to_dbu $x1]}] [expr {$core_y + [ord::microns_to_dbu $y1]}]]
  dict set row_area $name 0.0
  dict set cell_area $name 0.0
}

set rows_total 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_total [expr {$rows_total + [$box dx] * double([$box dy])}]
  dict for {name region} $boxes {
    lassign $region x0 y0 x1 y1
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      dict set row_area $name [expr {[dict get $row_area $name] + $dx * double($dy)}]
    }
  }
}

set cells_total 0.0
set macros_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macros_total [expr {$macros_total + $area}]
    continue
  }
  set cells_total [expr {$cells_total + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {name region} $boxes {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      break
    }
  }
}

set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "cell area %.0f um2, macros %.0f um2, core %.0f um2" \
  [expr {$cells_total / $square}] [expr {$macros_total / $square}] [expr {$core_area / $square}]]
puts [format "utilization of the core less the macros: %.1f%%, of the rows: %.1f%%" \
  [expr {100 * $cells_total / ($core_area - $macros_total)}] [expr {100 * $cells_total / $rows_total}]]
puts [format "%-22s %12s %12s %8s" region "cells um2" "rows um2" density]
dict for {name region} $boxes {
  set rows [dict get $row_area $name]
  set cells [dict get $cell_area $name]
  puts [format "%-22s %12.0f %12.0f %7.1f%%" $name [expr {$cells / $square}] [expr {$rows / $square}] \
    [expr {$rows > 0 ? 100 * $cells / $rows : 0}]]
}
