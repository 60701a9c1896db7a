source $::env(FLOW_DIR)/config.tcl
source $flow_dir/corners.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
source $flow_dir/scenes.tcl
read_spef [file rootname $::env(INPUT_DB)].spef
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc find_bypass {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_mux2_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      return $inst
    }
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      set found [find_bypass [output_net $inst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# buffers and loads behind the multiplexer, with the depth of the deepest load
proc walk {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend ::buffers $inst
      walk [output_net $inst] [expr {$depth + 1}]
    } else {
      lappend ::loads "[$inst getName]/[[$iterm getMTerm] getName]"
      set ::depth [expr {max($::depth, $depth)}]
    }
  }
}

set sync_output ""
foreach inst [$block getInsts] {
  if {[string match "$reset_sync_output\$*" [$inst getName]] || [$inst getName] eq $reset_sync_output} {
    set sync_output [output_net $inst]
  }
}
if {$sync_output eq "" || $sync_output eq "NULL"} {
  error "no register $reset_sync_output"
}
set bypass [find_bypass $sync_output]
if {$bypass eq ""} {
  error "$reset_sync_output reaches no bypass multiplexer"
}
set buffers {}
set loads {}
set depth 0
walk [output_net $bypass] 0
if {![llength $loads]} {
  error "the bypass multiplexer drives no loads"
}

set figures [dict create]
dict set figures reset_loads [llength $loads]
dict set figures reset_pins [llength [lsearch -all $loads */RESET_B]]
dict set figures reset_buffers [llength $buffers]
dict set figures reset_buffers_kept [llength [lmap inst $buffers {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set area 0.0
set masters [dict create]
foreach inst $buffers {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $square}]
  dict incr masters [$master getName]
}
dict for {master count} $masters {
  dict set figures reset_cells_$master $count
}
dict set figures reset_buffer_area_um2 [format %.0f $area]
dict set figures reset_stages $depth

# slew and delay from the multiplexer's output along the worst path to every load
set pins [get_pins $loads]
set bypass_pin [get_full_name [get_pins -of_objects [get_cells [$bypass getName]] -filter "direction == output"]]
foreach {scene side corner} {func_slow max slow func_fast min fast} {
  set slews {}
  set delays {}
  foreach path_end [find_timing_paths -to $pins -path_delay $side -endpoint_path_count 1 \
      -group_path_count [llength $loads] -scenes $scene] {
    set start ""
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] eq $bypass_pin} {
        set start [get_property $point arrival]
      }
      set end [get_property $point arrival]
    }
    if {$start eq ""} {
      error "path to [get_full_name [get_property $path_end endpoint]] does not pass $bypass_pin"
    }
    lappend delays [expr {$end - $start}]
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 [get_full_name [get_property $path_end endpoint]]
    set line [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> rise fall]} {
      error "unread slew: $line"
    }
    lappend slews [expr {max($rise, $fall)}]
  }
  if {[llength $delays] != [llength $loads]} {
    error "[llength $delays] paths at $scene for [llength $loads] loads"
  }
  set count [llength $delays]
  dict set figures reset_slew_worst_$corner [format %.3f [tcl::mathfunc::max {*}$slews]]
  dict set figures reset_slew_mean_$corner [format %.3f [expr {[tcl::mathop::+ {*}$slews] / $count}]]
  dict set figures reset_delay_longest_$corner [format %.3f [tcl::mathfunc::max {*}$delays]]
  dict set figures reset_delay_shortest_$corner [format %.3f [tcl::mathfunc::min {*}$delays]]
  dict set figures reset_delay_mean_$corner [format %.3f [expr {[tcl::mathop::+ {*}$delays] / $count}]]
}

foreach {scene side check} {func_slow max recovery func_fast min removal} {
  set path_end [lindex [find_timing_paths -to $pins -path_delay $side -scenes $scene] 0]
  dict set figures reset_${check}_slack [format %.3f [get_property $path_end slack]]
  dict set figures reset_${check}_pin [get_full_name [get_property $path_end endpoint]]
}

set handle [open $results/figures.txt w]
dict for {name value} $figures {
  puts $handle "$name $value"
  puts "$name $value"
}
close $handle
