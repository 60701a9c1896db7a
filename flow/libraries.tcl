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

# The platform's wire settings give Via1 to Via4 2 ohms a cut, a tenth of the
# technology LEF's value, and are written into every database. Extraction takes
# the LEF's values, as sign-off does.
set kit_cut_resistances {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set kit_cut_resistances [$layer getName] [$layer getResistance]
  }
}

proc use_kit_cut_resistances {} {
  dict for {name ohms} $::kit_cut_resistances {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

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
