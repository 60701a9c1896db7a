source $::env(FLOW_DIR)/config.tcl
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set report [open $results/trial.txt w]
set passed 0
set failed 0

proc verdict {ok item text} {
  set word [expr {$ok ? "PASS" : "FAIL"}]
  incr ::[expr {$ok ? "passed" : "failed"}]
  puts $::report "$word $item: $text"
  puts "$word $item: $text"
}

proc note {text} {
  puts $::report "note: $text"
  puts "note: $text"
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0025}]
}

# pin counts of the floorplan document's Pins table
set expected_pins [dict create adc 37 map 35 bus 95 scan 18]

# views as the chip reads them
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $design_name]
if {$master eq "NULL"} {
  error "the abstract $::env(ABSTRACT_LEF) holds no macro $design_name"
}
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
set block_area [expr {$width * $height}]

# outline against the final layout's die
set def_handle [open $::env(LAYOUT_DEF)]
set die {}
set def_units {}
while {[gets $def_handle line] >= 0} {
  regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
    break
  }
}
close $def_handle
if {$die eq {} || $def_units eq {}} {
  verdict 0 size "no DIEAREA or UNITS in $::env(LAYOUT_DEF)"
} else {
  lassign $die x0 y0 x1 y1
  set die_dx [expr {double($x1 - $x0) / $def_units}]
  set die_dy [expr {double($y1 - $y0) / $def_units}]
  verdict [expr {[near $width $die_dx] && [near $height $die_dy]}] size \
    [format "macro %.3f x %.3f um, final DEF die %.3f x %.3f um" $width $height $die_dx $die_dy]
}

# ports of the hand-off netlist, bit by bit
set netlist_handle [open $::env(PORT_NETLIST)]
set netlist [read $netlist_handle]
close $netlist_handle
set ports [dict create]
foreach {match direction range name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;} $netlist] {
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  } else {
    dict set ports $name $direction
  }
}

# signal pins by group
proc pin_group {name} {
  dict for {group setting} $::pin_groups {
    foreach pattern [lindex $setting 1] {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return {}
}

set pins [dict create]
set supplies [dict create]
set topmetal2_pins 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
      if {$layer eq "TopMetal2"} {
        incr topmetal2_pins
      }
      lappend shapes [list $layer [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $shapes
  } else {
    dict set pins $name [list [string tolower [$mterm getIoType]] $shapes]
  }
}

set ungrouped {}
dict for {name pin} $pins {
  if {[pin_group $name] eq {}} {
    lappend ungrouped $name
  }
}
verdict [expr {![llength $ungrouped]}] "pins grouped" \
  "[dict size $pins] signal pins, [llength $ungrouped] in no group [lrange $ungrouped 0 4]"

set missing [lmap port [dict keys $ports] {expr {[dict exists $pins $port] ? [continue] : $port}}]
set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
set turned [lmap name [dict keys $pins] {
  expr {[dict exists $ports $name] && [dict get $ports $name] ne [lindex [dict get $pins $name] 0] ? $name : [continue]}
}]
verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned] && [dict size $ports]}] "pins netlist" \
  "[dict size $ports] ports in the netlist, [llength $missing] without a pin [lrange $missing 0 4],\
 [llength $extra] pins without a port [lrange $extra 0 4], [llength $turned] of another direction [lrange $turned 0 4]"

# side, layer and span of each group; spans are in core coordinates in the settings
set edges [dict create left west right east bottom south top north]
dict for {group setting} $pin_groups {
  set side [lindex $setting 0]
  set layers [expr {$side in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
  lassign [dict get $pin_spans $group] span_low span_high
  set offset [expr {$side in {left right} ? $core_margin_y : $core_margin_x}]
  set low [expr {$span_low + $offset}]
  set high [expr {$span_high + $offset}]
  set count 0
  set ports_in_group 0
  set off_side {}
  set off_layer {}
  set off_span {}
  dict for {port direction} $ports {
    if {[pin_group $port] eq $group} {
      incr ports_in_group
    }
  }
  dict for {name pin} $pins {
    if {[pin_group $name] ne $group} {
      continue
    }
    incr count
    set shapes [lindex $pin 1]
    if {![llength $shapes]} {
      lappend off_side $name
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set on_side [switch $side {
        left {near $x0 0}
        right {near $x1 $width}
        bottom {near $y0 0}
        top {near $y1 $height}
      }]
      if {!$on_side && $name ni $off_side} {
        lappend off_side $name
      }
      if {$layer ni $layers && $name ni $off_layer} {
        lappend off_layer $name
      }
      set along [expr {$side in {left right} ? [list $y0 $y1] : [list $x0 $x1]}]
      if {([lindex $along 0] < $low - 0.0025 || [lindex $along 1] > $high + 0.0025) && $name ni $off_span} {
        lappend off_span $name
      }
    }
  }
  set expected [dict get $expected_pins $group]
  verdict [expr {$count == $expected && $ports_in_group == $expected}] "pins $group" \
    "count $count pins, $ports_in_group ports in the netlist, $expected in the floorplan document"
  verdict [expr {$count && ![llength $off_side]}] "pins $group" \
    "side [dict get $edges $side], [expr {$count - [llength $off_side]}] of $count pins touch it [lrange $off_side 0 4]"
  verdict [expr {$count && ![llength $off_layer]}] "pins $group" \
    "layer [join $layers { or }], [expr {$count - [llength $off_layer]}] of $count pins on it [lrange $off_layer 0 4]"
  verdict [expr {$count && ![llength $off_span]}] "pins $group" \
    [format "span %s %.2f to %.2f um, %d of %d pins within it %s" [expr {$side in {left right} ? "y" : "x"}] \
      $low $high [expr {$count - [llength $off_span]}] $count [lrange $off_span 0 4]]
}

# antenna data of the signal pins, read from the abstract's text
set lef_handle [open $::env(ABSTRACT_LEF)]
set lef_text [read $lef_handle]
close $lef_handle
set gate_inputs 0
set diff_outputs 0
set inputs 0
set outputs 0
set pin_name {}
foreach line [split $lef_text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
    if {[dict exists $pins $pin_name]} {
      incr [expr {[lindex [dict get $pins $pin_name] 0] eq "input" ? "inputs" : "outputs"}]
    }
    set counted 0
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
    set pin_name {}
  } elseif {$pin_name ne {} && !$counted && [dict exists $pins $pin_name]} {
    set direction [lindex [dict get $pins $pin_name] 0]
    if {$direction eq "input" && [regexp {ANTENNAGATEAREA} $line]} {
      incr gate_inputs
      set counted 1
    } elseif {$direction eq "output" && [regexp {ANTENNADIFFAREA} $line]} {
      incr diff_outputs
      set counted 1
    }
  }
}
verdict [expr {$inputs + $outputs && $gate_inputs == $inputs && $diff_outputs == $outputs}] antenna \
  "$gate_inputs of $inputs inputs give a gate area, $diff_outputs of $outputs outputs a diffusion area"

# obstructions by layer, as a share of the block's area
set obstructions [dict create]
set via_obstructions 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq "NULL"} {
    incr via_obstructions
    continue
  }
  dict lappend obstructions [[$box getTechLayer] getName] \
    [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_area {sets} {
  set area 0.0
  foreach rect [odb::getRectangles [odb::orSets $sets]] {
    set area [expr {$area + [$rect area]}]
  }
  return [expr {$area / double($::units) ** 2}]
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set shapes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set area [expr {[llength $shapes] ? [set_area $shapes] : 0.0}]
  set share [expr {100.0 * $area / $block_area}]
  set text [format "%d shapes, %.0f um2, %.1f%% of the block" [llength $shapes] $area $share]
  if {$layer eq "TopMetal1"} {
    note "obstruction TopMetal1: $text"
  } else {
    verdict [expr {$area > 0}] "obstruction $layer" $text
  }
}
set topmetal2_obstructions [expr {[dict exists $obstructions TopMetal2] ? [llength [dict get $obstructions TopMetal2]] : 0}]
verdict [expr {!$topmetal2_obstructions && !$topmetal2_pins}] topmetal2 \
  "$topmetal2_obstructions obstruction shapes and $topmetal2_pins pin shapes"

# supply straps against the power grid settings
# The grid generator places a strap only where its centre lies inside the core.
set first_centre [expr {$core_margin_x + $strap_offset}]
set half_pitch [expr {$strap_pitch / 2}]
set core_right [expr {$core_margin_x + $core_width}]
set positions [expr {int(floor(($core_right - $first_centre) / $half_pitch + 1e-6)) + 1}]
set grid [dict create]
foreach net [list $power_net $ground_net] {
  set shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  set widths [lsort -unique -real [lmap shape $shapes {format %.3f [expr {[lindex $shape 3] - [lindex $shape 1]}]}]]
  set straps [dict create]
  set off_grid {}
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set step [expr {($centre - $first_centre) / $half_pitch}]
    if {[near $step [expr {round($step)}]] && $step > -0.5} {
      dict lappend straps [expr {int(round($step))}] [list $y0 $y1]
    } else {
      lappend off_grid [format "x %.2f y %.2f to %.2f" $centre $y0 $y1]
    }
  }
  set full 0
  dict for {step spans} $straps {
    foreach span $spans {
      if {[near [lindex $span 0] 0] && [near [lindex $span 1] $height]} {
        incr full
        dict set grid $step $net
        break
      }
    }
  }
  set steps [lsort -integer [dict keys $straps]]
  set pitches [lsort -unique -real [lmap a [lrange $steps 0 end-1] b [lrange $steps 1 end] {
    format %.3f [expr {($b - $a) * $half_pitch}]
  }]]
  verdict [expr {[llength $steps] && $layers eq $strap_layer && [llength $widths] == 1 && [near [lindex $widths 0] $strap_width]
      && [llength $pitches] == 1 && [near [lindex $pitches 0] $strap_pitch] && $full == [llength $steps]}] "supply $net" \
    "[llength $shapes] shapes on [join $layers {, }], widths [join $widths {, }] um, [llength $steps] straps on the grid\
 at a pitch of [join $pitches {, }] um, $full of them die edge to die edge;\
 expected $strap_layer, $strap_width um, $strap_pitch um"
  if {[llength $off_grid]} {
    note "supply $net: [llength $off_grid] shapes off the strap grid: [join $off_grid {; }]"
  }
}
set steps [lsort -integer [dict keys $grid]]
set alternating [expr {[llength $steps] > 1}]
foreach step $steps {
  if {[dict exists $grid [expr {$step + 1}]] && [dict get $grid $step] eq [dict get $grid [expr {$step + 1}]]} {
    set alternating 0
  }
}
verdict [expr {[llength $steps] == $positions && [lindex $steps 0] == 0 && [lindex $steps end] == $positions - 1 && $alternating}] \
  "supply straps" [format "%d full straps from x %.2f um, %s; expected %d from %.2f um, %.2f um apart, %s and %s alternating" \
    [llength $steps] [expr {$first_centre + [lindex $steps 0] * $half_pitch}] \
    [expr {$alternating ? "alternating" : "not alternating"}] $positions $first_centre $half_pitch $power_net $ground_net]

# scratch top: the block as a fixed macro on a die with a margin all round
# The margin is a whole number of both track pitches, so the block's pins stay on the top's tracks.
set margin_um [expr {12 * 3.36}]
set margin [expr {round($margin_um * $units)}]
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip trial]
set top_width [expr {[$master getWidth] + 2 * $margin}]
set top_height [expr {[$master getHeight] + 2 * $margin}]
$top setDieArea [odb::new_Rect 0 0 $top_width $top_height]
$top setCoreArea [odb::new_Rect 0 0 $top_width $top_height]
set inst [odb::dbInst_create $top $master u_$design_name]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
note [format "scratch top %.2f x %.2f um, block at (%.2f, %.2f), FIXED" \
  [expr {double($top_width) / $units}] [expr {double($top_height) / $units}] $margin_um $margin_um]

# every signal pin to a port on the scratch die's edge, straight out on the pin's layer
set trial_nets {}
dict for {name pin} $pins {
  set group [pin_group $name]
  set shapes [lindex $pin 1]
  if {$group eq {} || ![llength $shapes]} {
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set side [lindex [dict get $pin_groups $group] 0]
  set x0 [expr {round($x0 * $units) + $margin}]
  set x1 [expr {round($x1 * $units) + $margin}]
  set y0 [expr {round($y0 * $units) + $margin}]
  set y1 [expr {round($y1 * $units) + $margin}]
  switch $side {
    left {set box [list 0 $y0 [expr {$x1 - $x0}] $y1]}
    right {set box [list [expr {$top_width - ($x1 - $x0)}] $y0 $top_width $y1]}
    bottom {set box [list $x0 0 $x1 [expr {$y1 - $y0}]]}
    top {set box [list $x0 [expr {$top_height - ($y1 - $y0)}] $x1 $top_height]}
  }
  set net [odb::dbNet_create $top $name]
  [$inst findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [string toupper [lindex $pin 0]]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
  lappend trial_nets $net
}
note "[llength $trial_nets] top-level nets, each from a block pin to a port on the scratch die's edge"

# supply access: TopMetal2 straps of the top joined to the block's TopMetal1 pins
foreach net [list $power_net $ground_net] type {POWER GROUND} {
  set supply [odb::dbNet_create $top $net]
  $supply setSpecial
  $supply setSigType $type
  add_global_connection -net $net -inst_pattern .* -pin_pattern "^${net}\$" -[string tolower $type]
}
global_connect
set_voltage_domain -power $power_net -ground $ground_net
define_pdn_grid -name trial_top -voltage_domains CORE
add_pdn_stripe -grid trial_top -layer TopMetal2 -width 5.0 -pitch 100.0 -spacing 45.0 -offset 20.0 -extend_to_boundary
define_pdn_grid -name trial_block -macro -instances u_$design_name -grid_over_boundary
add_pdn_connect -grid trial_block -layers {TopMetal1 TopMetal2}
pdngen

set crossings 0
set top_straps [dict create]
foreach net [list $power_net $ground_net] {
  set count 0
  foreach swire [[$top findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        incr count
      } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        dict lappend top_straps $net [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
  set straps [expr {[dict exists $top_straps $net] ? [llength [dict get $top_straps $net]] : 0}]
  set pin_shapes [expr {[dict exists $supplies $net] ? [dict get $supplies $net] : {}}]
  set expected 0
  foreach strap [expr {$straps ? [dict get $top_straps $net] : {}}] {
    lassign $strap strap_low strap_high
    set crossed {}
    foreach shape $pin_shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$y0 * $units + $margin <= $strap_low && $y1 * $units + $margin >= $strap_high} {
        lappend crossed [format %.3f $x0]
      }
    }
    incr expected [llength [lsort -unique $crossed]]
  }
  verdict [expr {$straps && $expected && $count >= $expected}] "supply access $net" \
    "$straps TopMetal2 straps of the top, $count vias to the block's TopMetal1 pins, $expected crossings of a strap with a pin"
}

# the router on the scratch top
set_routing_layers -signal $signal_layer_min-$signal_layer_max
global_route -verbose
detailed_route -output_drc $results/route_drc.rpt -verbose 1
source $flow_dir/violations.tcl
set violations [router_violations $results/check_drc.rpt]
set unrouted [llength [lmap net $trial_nets {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
verdict [expr {[llength $trial_nets] && !$violations && !$unrouted}] route \
  "[llength $trial_nets] nets, [expr {[llength $trial_nets] - $unrouted}] routed, $violations router violations"
set antenna_violations [check_antennas -report_file $results/antenna.rpt]
verdict [expr {$antenna_violations == 0}] "route antenna" "$antenna_violations antenna violations on the trial nets"
write_def $results/trial.def

puts $report "abstract-trial: $passed passed, $failed failed"
close $report
if {$failed} {
  exit 1
}
