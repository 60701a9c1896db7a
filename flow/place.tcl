source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max
set results $::env(RESULTS_DIR)

# buffer trees, scan_en's among them, and slew repair
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
check_placement -verbose

# every supply pin on its net, every endpoint constrained
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected"
}
# every macro fixed, on the manufacturing grid, inside the core and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $illegal]} {
  error "illegal macros: [join $illegal {; }]"
}

check_setup -verbose > $results/check_setup.rpt
if {[file size $results/check_setup.rpt]} {
  error "constraints leave gaps, see $results/check_setup.rpt"
}

# setup at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $results/endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/paths.rpt

source $flow_dir/regions.tcl

# congestion of a first global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $results/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

check_spares
write_db $results/$design_name.odb
write_def $results/$design_name.def
write_verilog $results/$design_name.v
