source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl

foreach name {ARRIVALS_DEF ARRIVALS_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) cannot be read"
  }
}
read_def $::env(ARRIVALS_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(ARRIVALS_SPEF)
set block [ord::get_db_block]
set clock_name $::env(ARRIVALS_CLOCK)
set count $::env(ARRIVALS_COUNT)
if {[sta::find_clock $clock_name] eq "NULL"} {
  error "no clock $clock_name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# wire capacitance in fF from the parasitics, as a measure of the wire on a net
proc wire_load {net} {
  if {![dict exists $::wire_loads $net]} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
      error "no net [$net getName] in the timer"
    }
    dict set ::wire_loads $net [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
  return [dict get $::wire_loads $net]
}
set wire_loads [dict create]

# drivers from the clock pin back to the port, nearest first
proc drivers {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend found [list $inst $net $driver]
    # a clock gate is followed through its clock input, not its enable
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ($net eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
        set net [$input getNet]
      }
    }
  }
  return $found
}

# spare flops, for the distance of each clock pin to the nearest one
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}*_flop_* [$inst getName]]} {
    lappend spare_flops [centre $inst]
  }
}

set rows {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  set path [drivers $iterm]
  set wire 0.0
  foreach step $path {
    set wire [expr {$wire + [wire_load [lindex $step 1]]}]
  }
  lassign [lindex $path 0] leaf leaf_net
  lassign [centre $inst] x y
  set spare_distance -1
  foreach place $spare_flops {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$spare_distance < 0 || $distance < $spare_distance} {
      set spare_distance $distance
    }
  }
  set fanout [expr {[llength [$leaf_net getITerms]] - 1}]
  set spare_siblings 0
  foreach other [$leaf_net getITerms] {
    if {[string match ${spare_prefix}* [[$other getInst] getName]]} {
      incr spare_siblings
    }
  }
  set paths([get_full_name $pin]) $path
  lappend rows [list [format %.4f $arrival] [get_full_name $pin] [[$inst getMaster] getName] \
    [format %.1f $x] [format %.1f $y] [llength $path] [format %.1f $wire] [$leaf getName] \
    [[$leaf getMaster] getName] $fanout $spare_siblings [format %.1f [wire_load $leaf_net]] \
    [format %.0f $spare_distance] [join [lmap step [lrange $path 1 end] {[lindex $step 0] getName}] ,]]
}
if {![llength $rows]} {
  error "clock $clock_name reaches no register"
}
set rows [lsort -real -index 0 $rows]

set columns {arrival pin cell x y depth path_wire_ff leaf leaf_cell leaf_fanout leaf_spares leaf_wire_ff spare_distance upstream}
set table [open $::env(ARRIVALS_FILE) w]
puts $table [join $columns \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table

set first [lindex $rows 0 0]
set last [lindex $rows end 0]
puts [format "%s: %d register clock pins, arrival %.4f to %.4f ns, skew %.4f ns" $clock_name [llength $rows] \
  $first $last [expr {$last - $first}]]
foreach {label part} [list earliest [lrange $rows 0 $count-1] latest [lreverse [lrange $rows end-[expr {$count - 1}] end]]] {
  puts "$label:"
  foreach row $part {
    puts "  [join [lrange $row 0 end-1] { }]"
  }
}

# stages from the port to the two extreme pins
proc stage_arrival {iterm} {
  set pins [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {![llength $pins]} {
    error "no timer pin for [[$iterm getInst] getName]"
  }
  return [get_property [lindex $pins 0] arrival_max_rise]
}

foreach {label row} [list earliest [lindex $rows 0] latest [lindex $rows end]] {
  puts "stages to the $label pin [lindex $row 1]:"
  foreach step [lreverse $paths([lindex $row 1])] {
    lassign $step inst net driver
    lassign [centre $inst] x y
    puts [format "  %-44s %-16s %7.1f %7.1f  out %.4f ns  wire %6.1f fF  fanout %d" [$inst getName] \
      [[$inst getMaster] getName] $x $y [stage_arrival $driver] [wire_load $net] [expr {[llength [$net getITerms]] - 1}]]
  }
  puts "  [lindex $row 1] [lindex $row 0] ns"
}

