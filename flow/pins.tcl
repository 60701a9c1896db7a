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

# Both revisions take the pin positions committed from the base revision's
# floorplan, because the pin placer, working from each netlist, put 181 of 185
# pins of the mitigation revision elsewhere. Without the file the placer places
# them, and make pin-positions writes it again.
if {![file exists $pin_positions_file]} {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
} else {
  source $pin_positions_file
}

# every pin on its group's edge and within its span
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set group [dict get $grouped [$bterm getName]]
  lassign [dict get $pin_groups $group] edge
  lassign [dict get $pin_spans $group] low high
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port [$bterm getName] has [llength $bpins] pins after $pin_positions_file"
  }
  set box [[lindex $bpins 0] getBBox]
  set along [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 - [$core yMin] : ([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set along [ord::dbu_to_microns $along]
  set touches [dict get [dict create left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}] \
    bottom [expr {[$box yMin] == [$die yMin]}] top [expr {[$box yMax] == [$die yMax]}]] $edge]
  if {!$touches || $along < $low || $along > $high} {
    error "port [$bterm getName] lies off its group $group ($edge, $low to $high um)"
  }
}
puts "pins: [llength [$block getBTerms]] ports on their groups' edges and spans"
