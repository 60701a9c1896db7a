set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# macro places in core coordinates, by master and bank index
set macro_places {}
set macro_places_by_bank {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master} {
    if {![regexp $bank_index_pattern $name -> index]} {
      error "bank $name has no bank index"
    }
    if {[dict exists $macro_places_by_bank $index]} {
      error "banks [dict get $macro_places_by_bank $index] and $name share index $index"
    }
    dict set macro_places_by_bank $index $name
    lappend macro_places [list $inst {*}[dict get $bank_places $index]]
  } elseif {$master eq $window_master} {
    lappend macro_places [list $inst $window_x $window_y $window_orient]
  } elseif {$master eq $param_master} {
    lappend macro_places [list $inst $param_x $param_y $param_orient]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $macro_places] != 10} {
  error "expected ten macros, found [llength $macro_places]"
}

foreach place $macro_places {
  lassign $place inst x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$core_x + $x}]] [ord::microns_to_dbu [expr {$core_y + $y}]]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
