set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]

# rows by their lower edge
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# TopMetal1 straps, whose via stacks come down to the rails
set straps {}
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $strap_layer} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}

# cells of a group row by row, with their offsets from the group's left edge
set group_rows {}
set group_width 0
foreach kinds $spare_rows {
  set offset 0
  set cells {}
  foreach kind $kinds {
    set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
    lappend cells [list $kind $master $offset]
    incr offset [$master getWidth]
  }
  lappend group_rows [list $offset $cells]
  set group_width [expr {max($group_width, $offset)}]
}
set group_height [expr {[llength $spare_rows] * $row_step}]

# a footprint is legal when each group row lies in a placement row, inside the area box
# and clear of the groups placed before and, where it can be, of the straps
proc footprint_legal {x y box taken} {
  lassign $box x0 y0 x1 y1
  if {$x < $x0 || $y < $y0 || $x + $::group_width > $x1 || $y + $::group_height > $y1} {
    return 0
  }
  set row_y $y
  foreach group_row $::group_rows {
    set fits 0
    foreach row [expr {[dict exists $::rows_at $row_y] ? [dict get $::rows_at $row_y] : {}}] {
      lassign $row row_x0 row_x1
      if {$x >= $row_x0 && $x + [lindex $group_row 0] <= $row_x1 && ($x - $row_x0) % $::site == 0} {
        set fits 1
      }
    }
    if {!$fits} {
      return 0
    }
    incr row_y $::row_step
  }
  foreach other $taken {
    lassign $other sx0 sy0 sx1 sy1
    if {$x < $sx1 && $sx0 < $x + $::group_width && $y < $sy1 && $sy0 < $y + $::group_height} {
      return 0
    }
  }
  return 1
}

# The group goes to the legal spot nearest its target, searched on the site and row grids
# within four shifts of it. The south-east gap is cut by three straps into windows
# narrower than a flop, so a group that finds no spot between straps stands under one,
# as other cells do.
proc place_footprint {target_x target_y box} {
  set core [[ord::get_db_block] getCoreArea]
  set start_x [expr {[$core xMin] + round(($target_x - $::group_width / 2.0 - [$core xMin]) / double($::site)) * $::site}]
  set start_y [expr {[$core yMin] + round(($target_y - $::group_height / 2.0 - [$core yMin]) / double($::row_step)) * $::row_step}]
  set limit [expr {4 * [ord::microns_to_dbu $::spare_shift]}]
  set candidates {}
  for {set rows [expr {-$limit / $::row_step}]} {$rows <= $limit / $::row_step} {incr rows} {
    for {set sites [expr {-$limit / $::site}]} {$sites <= $limit / $::site} {incr sites} {
      set dx [expr {$sites * $::site}]
      set dy [expr {$rows * $::row_step}]
      lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$start_x + $dx}] [expr {$start_y + $dy}]]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach taken [list [concat $::straps $::spare_footprints] $::spare_footprints] {
    foreach candidate $candidates {
      lassign $candidate distance x y
      if {[footprint_legal $x $y $box $taken]} {
        return [list $x $y]
      }
    }
  }
  return {}
}

proc row_orient {x y} {
  foreach row [dict get $::rows_at $y] {
    lassign $row row_x0 row_x1 orient
    if {$x >= $row_x0 && $x < $row_x1} {
      return $orient
    }
  }
  error "no row at ($x, $y)"
}

# groups: cells in rows, inputs on the group's own ties, outputs open
set spare_footprints {}
set spare_cells {}
set tie_nets {}
set clock_pins [dict create]
dict for {group setting} $spare_groups {
  lassign $setting code target_x target_y x0 y0 x1 y1 clock
  set box [list [expr {[$core xMin] + [ord::microns_to_dbu $x0]}] [expr {[$core yMin] + [ord::microns_to_dbu $y0]}] \
    [expr {[$core xMin] + [ord::microns_to_dbu $x1]}] [expr {[$core yMin] + [ord::microns_to_dbu $y1]}]]
  set place [place_footprint [expr {[$core xMin] + [ord::microns_to_dbu $target_x]}] \
    [expr {[$core yMin] + [ord::microns_to_dbu $target_y]}] $box]
  if {![llength $place]} {
    error "spare group $group finds no legal place near ($target_x, $target_y) in its area"
  }
  lassign $place x y
  lappend spare_footprints [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]

  set counts [dict create]
  set ties {}
  set inputs {}
  set row_y $y
  foreach group_row $group_rows {
    set orient [row_orient $x $row_y]
    foreach cell [lindex $group_row 1] {
      lassign $cell kind master offset
      dict incr counts $kind
      set name ${spare_prefix}${group}_${kind}_[dict get $counts $kind]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $row_y
      $inst setPlacementStatus FIRM
      lappend spare_cells $name
      if {[$master getName] eq [dict get $spare_masters tielo]} {
        lappend ties $inst
        continue
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          dict set clock_pins [$inst findITerm CLK] $clock
        } else {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
    }
    incr row_y $row_step
  }

  # inputs in cell order, up to the fanout limit on each tie
  if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
    error "spare group $group has [llength $inputs] inputs for [llength $ties] ties"
  }
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L_LO] connect $net
    lappend tie_nets [$net getName]
    foreach iterm [lrange $inputs $index [expr {$index + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr index $spare_tie_fanout
  }
}

# flops on the clock of their area
dict for {iterm clock} $clock_pins {
  $iterm connect [[$block findBTerm $clock] getNet]
}
global_connect

set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]
puts "spare cells: [dict size $spare_groups] groups, [llength $spare_cells] cells"
