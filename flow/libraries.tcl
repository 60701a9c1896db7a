# the platform's views where it has them, as sign-off reads them, else the kit's
proc macro_view {master kind suffix} {
  foreach folder [list $::platform_dir $::sram_dir] {
    set path $folder/$kind/$master$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master [list $bank_master $param_master $window_master] {
  read_lef [macro_view $master lef .lef]
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_name.lib
# the kit's memory Liberty, because the platform's copy of the parameter memory
# gives its load limit in the wrong unit, which leaves its outputs unrepaired
foreach master [list $bank_master $param_master $window_master] {
  read_liberty $sram_dir/lib/${master}_$macro_corner_name.lib
}
