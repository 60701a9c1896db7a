set block [ord::get_db_block]
set figures [open $results/figures.txt a]

# router violations, as the router's own check finds them on the wires as they stand
puts $figures "router_violations [router_violations $results/route_drc.rpt]"
puts $figures "antenna_violations [check_antennas -report_file $results/antenna.rpt]"

# signal wire length
set length 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts $figures [format "wire_length_um %.0f" [ord::dbu_to_microns $length]]
close $figures
