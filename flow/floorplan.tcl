source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)

read_verilog $::env(NETLIST)
link_design $design_name

# macro sizes that the outline is derived from
foreach {master width height} [list \
    $bank_master $bank_width $bank_height \
    $param_master $param_width $param_height \
    $window_master $window_width $window_height] {
  set view [[ord::get_db] findMaster $master]
  set lef_width [ord::dbu_to_microns [$view getWidth]]
  set lef_height [ord::dbu_to_microns [$view getHeight]]
  if {abs($lef_width - $width) > 1e-6 || abs($lef_height - $height) > 1e-6} {
    error "$master is $lef_width x $lef_height in its LEF, the settings say $width x $height"
  }
}

# outline
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

source $flow_dir/macros.tcl

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops before the power grid
source $flow_dir/scan_replace.tcl

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

# spare groups between the straps, fixed before global placement
source $flow_dir/spares.tcl
source $flow_dir/spare_check.tcl
set results $::env(RESULTS_DIR)
set handle [open $results/spares.txt w]
puts $handle [join [spare_record] \n]
close $handle

write_db $results/$design_name.odb
write_def $results/$design_name.def
