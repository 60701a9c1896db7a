source $::env(FLOW_DIR)/config.tcl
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

global_placement -density $place_density -timing_driven

source $flow_dir/scan_stitch.tcl
global_connect

set results $::env(RESULTS_DIR)
write_db $results/$design_name.odb
