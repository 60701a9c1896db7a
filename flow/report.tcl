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
