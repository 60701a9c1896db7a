# supply pins of cells and macros
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# cell rails and TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer]

# Metal5 straps across the banks' and the parameter memory's upright Metal4 supply
# stripes. The offset and pitch put one power strap over the short VDD stripes and
# others over VDDARRAY, in either orientation.
define_pdn_grid -name banks -macro -cells $bank_master -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid banks -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $bank_strap_pitch -offset $bank_strap_offset -starts_with POWER
add_pdn_connect -grid banks -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid banks -layers [list $macro_strap_layer $strap_layer]

define_pdn_grid -name param -macro -cells $param_master -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid param -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $param_strap_pitch -offset $param_strap_offset -starts_with POWER
add_pdn_connect -grid param -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid param -layers [list $macro_strap_layer $strap_layer]

# The window memory is turned, so its supply stripes run along Metal5. The TopMetal1
# straps cross them instead, with via stacks down to Metal4.
define_pdn_grid -name window -macro -cells $window_master -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid window -layers [list Metal4 $strap_layer]

pdngen

# Signal wires that crossed the window memory on Metal5 came down through the slot
# between it and bank 3 at either end and overflowed it. Metal5 over the window memory
# is kept from signal wires, but for a clearance around the TopMetal1 straps, whose
# vias land on it.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set clearance [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $window_master} {
    continue
  }
  set box [$inst getBBox]
  set cuts {}
  foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
          continue
        }
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]} {
          lappend cuts [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }
  set x [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut left right
    if {$left > $x} {
      odb::dbObstruction_create $block $metal5 $x [$box yMin] $left [$box yMax]
    }
    set x [expr {max($x, $right)}]
  }
  if {$x < [$box xMax]} {
    odb::dbObstruction_create $block $metal5 $x [$box yMin] [$box xMax] [$box yMax]
  }
  puts "window memory: Metal5 kept from signal wires but for [llength $cuts] straps"
}
