source $flow_dir/libraries.tcl

# views of every corner, kept by corner for the scenes
set corner_libraries [dict create]
set read_files [list $platform_dir/lib/sg13g2_stdcell_$corner_name.lib]
foreach master [list $bank_master $param_master $window_master] {
  lappend read_files $sram_dir/lib/${master}_$macro_corner_name.lib
}
foreach {corner cells macros} $timing_corners {
  set files [list $platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach master [list $bank_master $param_master $window_master] {
    lappend files $sram_dir/lib/${master}_$macros.lib
  }
  foreach file $files {
    if {$file ni $read_files} {
      read_liberty $file
      lappend read_files $file
    }
  }
  dict set corner_libraries $corner $files
}
