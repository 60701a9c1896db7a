source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/corners.tcl
source $flow_dir/violations.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $flow_dir/scenes.tcl

# Scan capture times the fall of scan_en at every SE and SCE pin, and sign-off checks its
# hold. The earlier stages leave it out, and in run record-2.3 the one-lane base met it by
# 6 ps at the fast corner, so the ECO round repairs it with the other scenes.
dict set mode_constraints capture $::env(CAPTURE_SDC_FILE)
read_sdc -mode capture $::env(CAPTURE_SDC_FILE)
foreach corner $capture_corners {
  define_scene capture_$corner -mode capture -liberty [dict get $corner_libraries $corner]
  lappend scenes capture_$corner
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
source $flow_dir/clock_gate_nets.tcl
puts "clock gate nets on the trunk layers: [hold_clock_gate_nets]"
set results $::env(RESULTS_DIR)
file delete -force $results/figures.txt
set block [ord::get_db_block]

# what is left: timing in every scene, limits on every net, and the router's markers
proc violations {} {
  set found {}
  foreach scene $::scenes {
    foreach {side check} {max setup min hold} {
      set slack [worst_slack -$side -scene $scene]
      if {$slack < 0} {
        lappend found [format "%s %s %.3f" $check $scene $slack]
      }
    }
  }
  release_test_ports
  set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  read_constraints
  lappend limits router [router_violations $::results/eco_drc.rpt]
  foreach {limit count} $limits {
    if {$count > 0} {
      lappend found "$limit $count"
    }
  }
  return $found
}

# The routed layout's parasitics at each corner, as sign-off extracts them. The flow's
# own extraction read 1.6% more capacitance, which left hold at the fast corner 14 ps
# better in the flow than at sign-off in release 1.3.
foreach scene $scenes {
  read_spef -corner $scene $results/routed/${design_name}_[lindex [split $scene _] end].spef
}
set found [violations]
puts "left after routing: [expr {[llength $found] ? [join $found {, }] : {nothing}}]"

# each net's pins with the master, place and orientation of their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The round runs even with nothing left, because repair_design on the extracted
# parasitics also mends the nets ahead of set and reset pins that a switching
# neighbour could flip, which no limit reports.
set before [net_pins]

remove_fillers
global_route -start_incremental
if {$plan_form ne ""} {
  source $flow_dir/trials/clock_plan_eco.tcl
}
release_test_ports
repair_design

# A macro input that the repair leaves over its slew limit gets a buffer of its own beside
# the pin. In run signoff-2.2b a data pin of the dual base's bank 3 read 0.634 ns at the
# slow corner against 0.595 ns after the repair.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set pin_buffers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set load {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      lappend load [get_full_name $pin]
    }
  }
  insert_buffer -buffer_cell $macro_pin_buffer_cell -load_pins $load \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name slew_buffer -net_name slew_net
  incr pin_buffers
}
puts "macro pins buffered for slew: $pin_buffers"
read_constraints
set hold_buffers_before [hold_buffers]
if {$::env(STAGE) in $hold_repair_stages} {
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$hold_repair_options
} else {
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement

# every net whose pins changed or moved is routed again
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets routed again: $touched"
global_route -end_incremental
global_connect

detailed_route -output_drc $results/route_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

# the router's patches are lost in extraction, so the database is written first
check_spares
write_db $results/$design_name.odb
write_def $results/$design_name.def
source $flow_dir/route_report.tcl

use_kit_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design_name.spef
read_corner_spefs $results/$design_name.spef
source $flow_dir/report.tcl
puts [exec cat $results/figures.txt]
set found [violations]
puts "left after the ECO stage: [expr {[llength $found] ? [join $found {, }] : {nothing}}]"
