# The taps of the clk tree are evened out again, gate by gate, on the routed wires. New
# cells stand on their tap and are placed and routed with the rest of the round.
source $flow_dir/trials/clock_plan_config.tcl
if {$plan_eco_balance} {
  source $flow_dir/trials/clock_balance.tcl
  set clock_plan_cells {}
  set clock_parasitics_update {}
  set tap_nets {}
  foreach net [$block getNets] {
    if {[regexp $tap_net_pattern [$net getName]]} {
      lappend tap_nets [$net getName]
    }
  }
  balance_taps 1 1
}
