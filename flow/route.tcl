source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
source $flow_dir/clock_gate_nets.tcl
puts "clock gate nets on the trunk layers: [hold_clock_gate_nets]"
set results $::env(RESULTS_DIR)
file delete -force $results/figures.txt

# Markers of an earlier global route stay in the database, and a route without
# overflow stores none, so the report would hold the old ones. They are removed first.
proc route_markers {remove} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq "Global route"} {
      set count [$category getMarkerCount]
      if {$remove} {
        odb::dbMarkerCategory_destroy $category
      }
    }
  }
  return $count
}

# global route, which fails on edges short of tracks
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $results/congestion.rpt
route_markers 1
global_route -verbose -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
puts "global route, before repair"
foreach scene $scenes {
  puts [format "%-12s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# timing repair on global-route parasitics
global_route -start_incremental
set hold_buffers_before [hold_buffers]
if {$::env(STAGE) in $hold_repair_stages} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
file delete -force $results/congestion.rpt
route_markers 1
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# gcell edges over the adjusted capacity after the last global route, with an empty
# report where there are none
set overflow_edges [route_markers 0]
if {![file exists $results/congestion.rpt]} {
  if {$overflow_edges} {
    error "$overflow_edges gcell edges over capacity, but no congestion report"
  }
  close [open $results/congestion.rpt w]
}
set figures [open $results/figures.txt a]
puts $figures "global_route_overflow_edges $overflow_edges"
close $figures

# Detailed routing is not started on a design that still misses setup by more than the limit.
set setup_slack [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
set hold_slack [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]]
puts [format "global route, after repair: setup %.3f hold %.3f" $setup_slack $hold_slack]
if {$setup_slack < $route_setup_limit} {
  error [format "setup slack %.3f ns at global route is below %.2f ns, detailed routing not started" \
    $setup_slack $route_setup_limit]
}

# antenna diodes on the global routes
repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose

detailed_route -output_drc $results/route_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# the router's patches are lost in extraction, so the database is written first
check_spares
write_db $results/$design_name.odb
write_def $results/$design_name.def

source $flow_dir/violations.tcl
source $flow_dir/route_report.tcl

# timing on extracted parasitics
use_kit_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design_name.spef
read_corner_spefs $results/$design_name.spef
source $flow_dir/report.tcl
puts [exec cat $results/figures.txt]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/hold_paths.rpt
