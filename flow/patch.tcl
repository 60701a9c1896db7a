source $::env(FLOW_DIR)/config.tcl
source $flow_dir/spare_check.tcl
source $flow_dir/corners.tcl
source $flow_dir/spare_patch.tcl
set_thread_count $::env(THREADS)

# The patch on the start database: its connections, and the wires that the
# patch's routing session made. No cell is added, removed, moved or resized.
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
set results $::env(RESULTS_DIR)
file delete -force $results/figures.txt
set block [ord::get_db_block]

set cells_before [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]

set operations [read_patch $::env(PATCH_FILE)]
set patch_wires [dict create]
source $::env(PATCH_WIRES)

# the wires of the nets that the patch changes, before it
set wires_before [dict create]
foreach name [dict keys $patch_wires] {
  set net [$block findNet $name]
  dict set wires_before $name [expr {$net eq "NULL" || [$net getWire] eq "NULL" ? {} : [wire_elements [$net getWire]]}]
}

set touched [apply_patch $block $operations]
if {[lsort $touched] ne [lsort [dict keys $patch_wires]]} {
  error "patch: the routing session wired [lsort [dict keys $patch_wires]], the patch changes [lsort $touched]"
}

# each changed net's wire, and the layers whose shapes differ
set layers_changed {}
set open 0
dict for {name elements} $patch_wires {
  set net [$block findNet $name]
  write_elements $net $elements
  set after [wire_elements [$net getWire]]
  if {[lsort $after] ne [lsort $elements]} {
    error "patch: the wire of $name reads back differently"
  }
  set before [dict get $wires_before $name]
  set gone {}
  foreach element $before {
    if {$element ni $after} {
      lappend gone $element
    }
  }
  set new {}
  foreach element $after {
    if {$element ni $before} {
      lappend new $element
    }
  }
  lappend layers_changed {*}[element_layers [concat $gone $new]]
  puts [format "patch: %-24s %3d shapes kept, %3d removed, %3d added" $name \
    [expr {[llength $after] - [llength $new]}] [llength $gone] [llength $new]]
}
set layers_changed [lsort -unique $layers_changed]
set layers_kept {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $layers_changed} {
    lappend layers_kept [$layer getName]
  }
}
puts "patch: layers changed: [join $layers_changed {, }]"
puts "patch: layers unchanged: [join $layers_kept {, }]"

set cells_after [lsort [lmap inst [$block getInsts] {
  list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}]]
if {$cells_after ne $cells_before} {
  error "patch: cells were added, removed, moved or resized"
}

# Each used spare must come from the group nearest the pins that it drives,
# among the groups with a free cell of its master.
proc spare_group {name} {
  return [lindex [split [string range $name [string length $::spare_prefix] end] _] 0]
}
set centres [dict create]
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    lassign [$inst getLocation] x y
    dict lappend centres [spare_group [$inst getName]] [list $x $y]
  }
}
dict for {group points} $centres {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  dict set centres $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set handle [open $results/spares.txt w]
foreach name $::patch_used_spares {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
    }
  }
  set ranking {}
  dict for {group centre} $centres {
    set free [llength [lsearch -all -inline -glob [lmap other [$block getInsts] {
      expr {[string match ${spare_prefix}${group}_* [$other getName]] && [[$other getMaster] getName] eq $master
        && ([$other getName] eq $name || [$other getName] ni $::patch_used_spares) ? [$other getName] : [continue]}
    }] *]]
    if {!$free} {
      continue
    }
    set distance 0
    foreach load $loads {
      lassign [$load getAvgXY] - px py
      set distance [expr {max($distance, abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]))}]
    }
    lappend ranking [list $distance $group]
  }
  set ranking [lsort -real -index 0 $ranking]
  lassign [lindex $ranking 0] nearest_distance nearest
  set own [lsearch -inline -index 1 $ranking [spare_group $name]]
  set line [format "%s %s drives %s, %.1f um from its group's centre; nearest group %s at %.1f um" $name $master \
    [join [lmap load $loads {$load getName}] {, }] [ord::dbu_to_microns [lindex $own 0]] $nearest \
    [ord::dbu_to_microns $nearest_distance]]
  puts "patch: $line"
  puts $handle $line
  if {[lindex $own 0] > $nearest_distance} {
    error "patch: $name is not from the group nearest the pins that it drives ($nearest)"
  }
}
close $handle

check_spares
write_db $results/$design_name.odb
write_def $results/$design_name.def

set figures [open $results/figures.txt w]
puts $figures "patch_nets [llength $touched]"
puts $figures "patch_spares [llength $::patch_used_spares]"
puts $figures "patch_layers_changed [join $layers_changed ,]"
close $figures
set results_handle [open $results/nets.txt w]
puts $results_handle [join [lsort $touched] \n]
close $results_handle
set results_handle [open $results/layers.txt w]
puts $results_handle "changed [join $layers_changed { }]"
puts $results_handle "unchanged [join $layers_kept { }]"
close $results_handle

# The global route of the patched design, with the routing stage's settings,
# gives the overflow figure. It leaves the wires as they are and is not saved.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
file delete -force $results/congestion.rpt
global_route -congestion_report_file $results/congestion.rpt
set overflow_edges 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    set overflow_edges [$category getMarkerCount]
  }
}
if {![file exists $results/congestion.rpt]} {
  if {$overflow_edges} {
    error "$overflow_edges gcell edges over capacity, but no congestion report"
  }
  close [open $results/congestion.rpt w]
}

set figures [open $results/figures.txt a]
puts $figures "global_route_overflow_edges $overflow_edges"
puts $figures "antenna_violations [check_antennas -report_file $results/antenna.rpt]"
close $figures

# timing on the extraction of the patched wires
use_kit_cut_resistances
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/$design_name.spef
read_corner_spefs $results/$design_name.spef
source $flow_dir/report.tcl
puts [exec cat $results/figures.txt]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $results/hold_paths.rpt
foreach name [dict keys $patch_wires] {
  report_checks -through [get_nets $name] -path_delay max -digits 3 >> $results/patch_paths.rpt
  report_checks -through [get_nets $name] -path_delay min -digits 3 >> $results/patch_paths.rpt
}
