set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set figures [open $results/figures.txt a]

# slack by scene
foreach scene $scenes {
  foreach {side check} {max setup min hold} {
    puts $figures [format "%s_wns_%s %.3f" $check $scene [worst_slack -$side -scene $scene]]
    puts $figures [format "%s_tns_%s %.3f" $check $scene [total_negative_slack -$side -scene $scene]]
  }
}

# cell area without fill, over the core less the macros
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
puts $figures [format "cells %d" $cell_count]
puts $figures [format "clock_cells %d" $clock_buffers]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# hold buffers of this stage's repair and of all stages so far
if {[info exists hold_buffers_before]} {
  set inserted 0
  set inserted_area 0.0
  set total_area 0.0
  set all_hold [hold_buffers]
  foreach name $all_hold {
    set master [[$block findInst $name] getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
    set total_area [expr {$total_area + $area}]
    if {$name ni $hold_buffers_before} {
      incr inserted
      set inserted_area [expr {$inserted_area + $area}]
    }
  }
  puts $figures [format "hold_buffers_inserted %d" $inserted]
  set names_file [open $results/hold_buffers.txt w]
  foreach name $all_hold {
    if {$name ni $hold_buffers_before} {
      puts $names_file $name
    }
  }
  close $names_file
  puts $figures [format "hold_buffer_area_inserted_um2 %.1f" $inserted_area]
  puts $figures [format "hold_buffers %d" [llength $all_hold]]
  puts $figures [format "hold_buffer_area_um2 %.1f" $total_area]
}

# limits on every net, the constant nets behind the test ports too
release_test_ports
puts $figures "slew_violations [sta::max_slew_violation_count]"
puts $figures "capacitance_violations [sta::max_capacitance_violation_count]"
puts $figures "fanout_violations [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_constraints
close $figures

# clocks
foreach scene $scenes {
  puts "scene $scene"
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
