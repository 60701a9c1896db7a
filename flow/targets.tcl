source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]
set report [open $::env(RESULTS_DIR)/targets.txt w]
set misses 0

# standard cells over the core less the macro footprints; fill, decap and taps are left out
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $square}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {_(fill|decap)_} [$master getName]]} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $square}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set low [expr {100.0 * ($utilization_target - $utilization_tolerance)}]
set high [expr {100.0 * ($::env(VARIANT) in {base dual-base} ? $utilization_target + $utilization_tolerance : $utilization_cap)}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "MISS"}]
if {$verdict ne "PASS"} {
  incr misses
}
puts $report [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 of core less macros), allowed %.1f to %.1f%%: %s" \
  $utilization $cell_area [expr {$core_area - $macro_area}] $low $high $verdict]

# insertion delay and skew at the slow corner, late arrivals with derates, registers and macros apart
foreach clock {clk hclk} {
  foreach kind {registers memories} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set memory [expr {[get_property [get_cells -of_objects $pin] ref_name] in [list $bank_master $param_master $window_master]}]
      if {($kind eq "memories") != $memory} {
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {![llength $arrivals]} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%s %s: %d clock pins, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
      $clock $kind [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# each memory's clock against its read-data registers, which a later clock gives time
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ni [list $bank_master $param_master $window_master]} {
    continue
  }
  set clock_pins [get_pins -of_objects $inst -filter "direction == input && is_clock"]
  set memory_arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin arrival_max_rise}]]
  set register_arrivals {}
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  while {[llength $pins]} {
    set next {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
        if {[llength $clock_pins]} {
          lappend register_arrivals [get_property [lindex $clock_pins 0] arrival_max_rise]
        } elseif {[regexp {^sg13g2_buf_} [get_property $cell ref_name]]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  if {![llength $register_arrivals]} {
    error "[get_full_name $inst] has no read-data registers"
  }
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  puts $report [format "read clock %s: memory %.3f ns, %d read-data registers %.3f ns (mean), gain %.3f ns" \
    [get_full_name $inst] $memory_arrival [llength $register_arrivals] $mean [expr {$mean - $memory_arrival}]]
}

close $report
set handle [open $::env(RESULTS_DIR)/targets.txt]
puts -nonewline [read $handle]
close $handle
if {$misses} {
  error "$misses target(s) missed"
}
