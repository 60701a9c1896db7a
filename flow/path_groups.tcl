source $::env(FLOW_DIR)/config.tcl

set mode $::env(PATH_GROUPS_MODE)
set corner $::env(PATH_GROUPS_CORNER)
set found 0
foreach {name cells macros} $timing_corners {
  if {$name eq $corner} {
    set corner_name $cells
    set macro_corner_name $macros
    set found 1
  }
}
if {!$found} {
  error "no timing corner $corner"
}
foreach name {PATH_GROUPS_DEF PATH_GROUPS_SPEF PATH_GROUPS_SDC} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) cannot be read"
  }
}

# this corner's cell and macro views only
source $flow_dir/libraries.tcl
read_def $::env(PATH_GROUPS_DEF)

# The SDC times the clock arrivals for its port budgets while it is read, so the
# parasitics go in first. They are read again after it, because a load that the
# SDC sets does not reach the reduced nets of the first reading.
read_spef $::env(PATH_GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_GROUPS_SDC)
read_spef $::env(PATH_GROUPS_SPEF)

# start and end classes
set memory_masters [list $bank_master $param_master $window_master]
set clock_gate_master sg13g2_slgcp_1

set scan_enable [get_ports scan_en]
set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] eq "scan_en" ? [continue] : $port}}]
set starts [dict create scan_enable $scan_enable input $inputs memory {} clk {} hclk {}]
set domains [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[get_property $inst ref_name] in $memory_masters} {
    set kind memory
  } elseif {$clocks in {clk hclk}} {
    set kind $clocks
  } else {
    continue
  }
  dict lappend starts $kind $pin
  dict set domains [get_full_name $inst] $kind
}

set ends [dict create output [all_outputs] memory {} clock_gate {} clk {} hclk {}]
foreach pin [all_registers -data_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $domains $inst]} {
    dict lappend ends [dict get $domains $inst] $pin
  }
}
set gate_cells [get_cells -hierarchical -filter "ref_name == $clock_gate_master"]
foreach pin [get_pins -of_objects $gate_cells -filter "direction == input"] {
  if {![llength [get_property $pin clocks]]} {
    dict lappend ends clock_gate $pin
  }
}

# groups: the first rule that a path meets names its group
set rules {
  scan_gate    {scan_enable}     {clock_gate}
  scan_enable  {scan_enable}     {}
  input        {input}           {}
  output       {memory clk hclk} {output}
  memory_read  {memory}          {memory clock_gate clk hclk}
  memory_write {clk hclk}        {memory}
  clock_gate   {clk hclk}        {clock_gate}
  reg2reg      {clk}             {clk}
  bus          {hclk}            {hclk}
}
set groups {}
foreach {group from to} $rules {
  set from_pins [concat {*}[lmap kind $from {dict get $starts $kind}]]
  set to_pins [concat {*}[lmap kind $to {dict get $ends $kind}]]
  lappend groups $group
  if {![llength $from_pins] || ([llength $to] && ![llength $to_pins])} {
    continue
  }
  if {[llength $to]} {
    group_path -name $group -from $from_pins -to $to_pins
  } else {
    group_path -name $group -from $from_pins
  }
}
# every other path stays in the timer's own groups, which together make up "other"
set timer_groups {}
foreach name [sta::path_group_names] {
  if {$name ni $groups} {
    lappend timer_groups $name
  }
}
lappend groups other

# Shift mode holds every SRAM enable low, which turns off the memories' conditional
# checks, so nothing is written. The crossings between the clocks have no hold check.
# Only capture leaves scan_en free.
set may_be_empty [dict create \
  func {scan_gate scan_enable other} \
  shift {scan_gate scan_enable memory_write other} \
  capture {other}]

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# register clock pins, for the launch latency of a path
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

proc instance_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

# launching clock pin of a register output, or "" at a port
proc launch_pin {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set from [[$edges next] from_pin]
      if {[dict exists $::clock_pins [get_full_name $from]]} {
        $edges finish
        return $from
      }
    }
    $edges finish
  }
  return ""
}

# Figures of one path: its ends, the cell and wire delay from the launching clock pin
# or port, the clock latencies at both ends and the largest single arc.
proc describe {end side} {
  # A pin's arrival property can start a search that frees the path end, so
  # everything of the end is read first.
  set points [get_property $end points]
  set pins [lmap point $points {get_property $point pin}]
  set arrivals [lmap point $points {get_property $point arrival}]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  set margin [expr {[$end margin] * 1e9}]
  set role [$end check_role]
  set bound [$end is_path_delay]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  set property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set clock_pin [launch_pin $first]
  set cells 0.0
  set wires 0.0
  set stages 0
  set largest {0.0 "" ""}
  if {$clock_pin ne ""} {
    set launch [get_property $clock_pin $property]
    set delay [expr {[lindex $arrivals 0] - $launch}]
    set cells $delay
    incr stages
    set largest [list $delay [instance_of $first] [master_of $first]]
    set start_name [instance_of $first]
  } else {
    set launch [lindex $arrivals 0]
    set start_name [get_full_name $first]
  }
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set from [lindex $pins [expr {$index - 1}]]
    set to [lindex $pins $index]
    set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
    if {![$to is_top_level_port] && ![$from is_top_level_port] && [instance_of $from] eq [instance_of $to]} {
      set cells [expr {$cells + $delay}]
      incr stages
      set label [list [instance_of $to] [master_of $to]]
    } else {
      set wires [expr {$wires + $delay}]
      set label [list "wire to [get_full_name $to]" wire]
    }
    if {$delay > [lindex $largest 0]} {
      set largest [list $delay {*}$label]
    }
  }
  return [dict create start $start_name end [get_full_name $last] role $role \
    port_start [expr {$clock_pin eq ""}] port_end [$last is_top_level_port] \
    launch $launch capture $capture data [expr {$cells + $wires}] cells $cells wires $wires stages $stages \
    largest_delay [lindex $largest 0] largest_at [lindex $largest 1] largest_master [lindex $largest 2] \
    margin $margin bound $bound]
}

# the cause in a few words, from the largest share of the path
proc cause {path side} {
  dict with path {}
  set skew [expr {$port_start || $port_end || $bound ? 0.0 : $launch - $capture}]
  set plural [expr {$stages == 1 ? "stage" : "stages"}]
  set share_cells [expr {$data > 0 ? round(100 * $cells / $data) : 0}]
  set share_wires [expr {$data > 0 ? round(100 * $wires / $data) : 0}]
  set stage [format "%s %.2f ns" $largest_master $largest_delay]
  if {$side eq "max"} {
    if {$bound} {
      return [format "max-delay bound, %.2f ns over %d %s" $data $stages $plural]
    }
    if {$port_start} {
      return [format "input budget, port at %.2f ns, %d %s after it" $launch $stages $plural]
    }
    if {$port_end} {
      return [format "output budget %.2f ns, %d %s, cells %d%%" $margin $stages $plural $share_cells]
    }
    if {$largest_delay >= 0.4 * $data} {
      return "one stage, $stage of [format %.2f $data] ns"
    }
    if {$skew >= 0.25 * $data} {
      return [format "clock skew %+.2f ns" $skew]
    }
    if {$share_wires >= 35} {
      return "wire delay $share_wires%, largest $stage"
    }
    return "logic depth, $stages $plural, cells $share_cells%, largest $stage"
  }
  if {$port_start} {
    return [format "input arrives at %.2f ns, %d %s" $launch $stages $plural]
  }
  if {$port_end} {
    return [format "output hold budget %.2f ns, %d %s" [expr {abs($margin) < 0.005 ? 0.0 : $margin}] $stages $plural]
  }
  if {-$skew >= 0.5 * $data} {
    return [format "clock skew %+.2f ns against %.2f ns of data" $skew $data]
  }
  return [format "short path, %d %s, %.2f ns, skew %+.2f ns" $stages $plural $data $skew]
}

# worst path and endpoints of each group
set columns {mode corner check group endpoints worst_ns start end role data_ns cells_ns wires_ns stages \
  launch_ns capture_ns skew_ns margin_ns largest_ns largest_at cause}
set rows {}
set grouped [dict create]
set failures {}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst_all ""
  set side_ends [dict create]
  foreach group $groups {
    set endpoints [dict create]
    set slack ""
    # A search frees the path ends of the one before, so each is described at once.
    foreach name [expr {$group eq "other" ? $timer_groups : [list $group]}] {
      set worst ""
      foreach path_end [find_timing_paths -path_group [list $name] -path_delay $side \
        -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        dict set endpoints $pin 1
        dict set grouped $pin 1
        dict set side_ends $pin 1
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      if {$worst ne "" && ($slack eq "" || [ns [$worst slack]] < $slack)} {
        set slack [ns [$worst slack]]
        set path [describe $worst $side]
      }
    }
    set count [dict size $endpoints]
    if {$slack eq ""} {
      if {$group ni [dict get $may_be_empty $mode]} {
        lappend failures "group $group has no $check path in mode $mode"
      }
      lappend rows [list $mode $corner $check $group 0 {} {} {} {} {} {} {} {} {} {} {} {} {} {} {}]
      continue
    }
    if {$worst_all eq "" || $slack < $worst_all} {
      set worst_all $slack
    }
    dict with path {}
    set skew [expr {$port_start || $port_end || $bound ? "" : [format %.4f [expr {$launch - $capture}]]}]
    lappend rows [list $mode $corner $check $group $count $slack $start $end $role \
      [format %.4f $data] [format %.4f $cells] [format %.4f $wires] $stages [format %.4f $launch] \
      [format %.4f $capture] $skew [format %.4f $margin] [format %.4f $largest_delay] \
      "$largest_at ($largest_master)" [cause $path $side]]
  }
  # the groups together hold the timer's worst path
  set timer_worst [ns [sta::worst_slack_cmd $side]]
  if {$worst_all ne $timer_worst} {
    lappend failures "worst $check slack over the groups $worst_all ns differs from the timer's $timer_worst ns"
  }
  lappend rows [list $mode $corner $check all [dict size $side_ends] $worst_all {} {} {} {} {} {} {} {} {} {} {} {} {} \
    "timer's worst $timer_worst"]
}

# Every timing check and output port is in a group, held by a constant, or has
# checks that a constant condition turns off; anything else has been dropped.
set output_pins [lmap port [all_outputs] {sta::get_port_pin_error port $port}]
set design_ends [concat $output_pins [all_registers -data_pins] [dict get $ends clock_gate]]
set counts [dict create grouped 0 constant 0 disabled 0 dropped 0]
set dropped {}
foreach pin $design_ends {
  set name [get_full_name $pin]
  if {[dict exists $grouped $name]} {
    dict incr counts grouped
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict incr counts constant
  } else {
    set checks 0
    set enabled 0
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {setup hold recovery removal}} {
          incr checks
          if {![$edge is_disabled_constant] && ![$edge is_disabled_cond_default]} {
            incr enabled
          }
        }
      }
      $edges finish
    }
    if {$checks && !$enabled} {
      dict incr counts disabled
    } else {
      dict incr counts dropped
      lappend dropped $name
    }
  }
}
if {[llength $dropped]} {
  lappend failures "[llength $dropped] endpoint(s) in no group, first [lrange $dropped 0 4]"
}

set table [open $::env(PATH_GROUPS_FILE) w]
puts $table [join $columns ,]
foreach row $rows {
  puts $table [join [lmap value $row {expr {[regexp {[,"]} $value] ? "\"[string map {\" \"\"} $value]\"" : $value}}] ,]
}
close $table
set handle [open [file rootname $::env(PATH_GROUPS_FILE)].endpoints w]
puts $handle [join [dict values [dict map {kind count} $counts {list $kind $count}]] \n]
puts $handle "ends [llength $design_ends]"
foreach name $dropped {
  puts $handle "dropped $name"
}
close $handle

foreach row $rows {
  lassign $row mode corner check group count slack start end
  puts [format "%-6s %-5s %-6s %-13s %6s %9s  %s -> %s" $mode $corner $check $group $count $slack $start $end]
}
puts "ends [llength $design_ends]: [join [dict values [dict map {kind count} $counts {list $kind $count}]] {, }]"
if {[llength $failures]} {
  error [join $failures "; "]
}
