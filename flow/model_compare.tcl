source $::env(FLOW_DIR)/config.tcl
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set index [lsearch -exact $timing_corners $corner]
if {$index < 0 || $index % 3} {
  error "no timing corner $corner"
}
lassign [lrange $timing_corners $index+1 $index+2] corner_name macro_corner_name

# this corner's views alone, as the model was written
source $flow_dir/libraries.tcl
set_thread_count $::env(THREADS)
set views $::env(VIEWS_DIR)

# The model session also holds the kit's cells of this corner, for the SDC's driving cell.
# The flat session reads this corner's SPEF, the one that the model was written from, and
# reads it again after the constraints, as the model session did, because the SDC's port
# loads would otherwise be timed wrongly.
set ::clock_tree_built 1
if {$view eq "flat"} {
  read_verilog $views/$design_name.v
  link_design $design_name
  read_spef $views/${design_name}_$corner.spef
  read_sdc $::env(SDC_FILE)
  read_spef $views/${design_name}_$corner.spef
} elseif {$view eq "model"} {
  read_lef $views/$design_name.lef
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(WRAPPER)
  link_design ${design_name}_top
  read_sdc $::env(SDC_FILE)
} else {
  error "no view $view"
}

# both views must see the clock tree's insertion delay
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
report_clock_properties

# port groups and the clock of their budgets
set port_groups {
  adc {adc_* clk}
  map {map_* clk}
  ahb {h* hclk}
  irq {irq hclk}
}

# Worst path end of one side that the port's own clock captures, recovery and removal
# included. Ends under set_max_delay are left out, because the model holds no exception.
proc worst_end {port side direction clock} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach path_end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
    set target [$path_end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# A port without a check in this view gets a row of its own, so that the comparison
# can tell it from a port that is missing.
#
# Inputs get the setup and hold requirement at the pin, relative to the clock edge at
# the clock port: the pin's arrival less the slack, which holds the input delay, the
# driving cell's delay and, in the flat view, the reference register's latency. The
# credit for common clock path is taken out, because the model cannot have one.
set rows {}
dict for {group settings} $port_groups {
  lassign $settings pattern clock
  set ports [get_ports $pattern]
  if {$group eq "ahb"} {
    set ports [lsearch -all -inline -not -exact $ports [get_ports hclk]]
  }
  if {![llength $ports]} {
    error "no ports $pattern"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set figures {setup max hold min}
    } else {
      set figures {out_max max out_min min}
    }
    foreach {figure side} $figures {
      set path_end [worst_end $port $side $direction $clock]
      if {$path_end eq ""} {
        lappend rows [list $group $name $figure none none]
        continue
      }
      set slack [expr {[$path_end slack] - [$path_end check_crpr]}]
      set edge [$path_end target_clk_time]
      set start [[[$path_end path] start_path] arrival]
      switch $figure {
        setup { set value [expr {$edge - $start - $slack}] }
        hold { set value [expr {$start - $slack - $edge}] }
        default { set value [$path_end data_arrival_time] }
      }
      lappend rows [list $group $name $figure [format %.4f [expr {$value * 1e9}]] \
        [get_full_name [$path_end endpoint]]]
    }
  }
}

set file [open $::env(COMPARE_CSV) w]
puts $file "group,port,figure,ns,endpoint"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
puts "model_compare: $view $corner, [llength $rows] figures in $::env(COMPARE_CSV)"
