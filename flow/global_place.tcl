source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max

source $flow_dir/port_registers.tcl

set core [[ord::get_db_block] getCoreArea]
set x_offset [ord::dbu_to_microns [$core xMin]]
set y_offset [ord::dbu_to_microns [$core yMin]]
dict for {name box} $soft_blockages {
  lassign $box x0 y0 x1 y1
  create_blockage -soft -region [list \
    [expr {$x0 + $x_offset}] [expr {$y0 + $y_offset}] [expr {$x1 + $x_offset}] [expr {$y1 + $y_offset}]]
}

# The cap on the dead ends holds for global placement alone, since legalization would
# take it for a full blockage and empty them.
set dead_end_blockages {}
foreach name $dead_end_regions {
  lassign [dict get $regions $name] x0 y0 x1 y1
  lappend dead_end_blockages [create_blockage -max_density [dict get $dead_end_density $name] -region [list \
    [expr {$x0 + $x_offset}] [expr {$y0 + $y_offset}] [expr {$x1 + $x_offset}] [expr {$y1 + $y_offset}]]]
}

if {$bus_gap_density > 0} {
  lassign [dict get $regions $bus_region_gap] x0 y0 x1 y1
  set y0 [expr {$y0 + $bus_region_share * ($y1 - $y0)}]
  lappend dead_end_blockages [create_blockage -max_density $bus_gap_density -region [list \
    [expr {$x0 + $x_offset}] [expr {$y0 + $y_offset}] [expr {$x1 + $x_offset}] [expr {$y1 + $y_offset}]]]
}

# the placer judges routes against the capacities that the router will have
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven

foreach blockage $dead_end_blockages {
  odb::dbBlockage_destroy $blockage
}

# Unit regions hold for global placement alone. Legalization, the tree and every repair
# would push the buffers that they add, which join no group, out of them.
set block [ord::get_db_block]
dict for {name setting} [expr {$unit_regions_keep ? {} : $unit_regions}] {
  set group [$block findGroup $name]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $name]
}

source $flow_dir/scan_stitch.tcl
global_connect

set results $::env(RESULTS_DIR)
check_spares
write_db $results/$design_name.odb
