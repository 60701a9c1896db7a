set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# each port belongs to exactly one group
set grouped {}
dict for {group setting} $pin_groups {
  lassign $setting edge patterns
  lassign [dict get $pin_spans $group] low high
  if {$edge in {left right}} {
    set offset $core_y
  } else {
    set offset $core_x
  }
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set port_name [get_full_name $port]
      if {[dict exists $grouped $port_name]} {
        error "port $port_name is in groups [dict get $grouped $port_name] and $group"
      }
      dict set grouped $port_name $group
      lappend names $port_name
    }
  }
  set span [format "%.3f-%.3f" [expr {$low + $offset}] [expr {$high + $offset}]]
  set_io_pin_constraint -pin_names $names -region $edge:$span
  puts "pins $group: [llength $names] on $edge at $span"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $grouped [$bterm getName]]} {
    error "port [$bterm getName] is in no pin group"
  }
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
