# spare cells by name, with master, place, status, dont_touch and every signal pin's net but
# the clock's, which the tree changes
proc spare_record {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${::spare_prefix}* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [expr {[$inst isDoNotTouch] ? "dont_touch" : "free"}] {*}[lsort $pins]]
  }
  return [lsort $lines]
}

# the floorplan's record of this build, or the start layout's for a patch
if {[info exists ::env(SPARE_RECORD)]} {
  set spare_record_file $::env(SPARE_RECORD)
} else {
  set spare_record_file [file dirname $::env(RESULTS_DIR)]/floorplan/spares.txt
}

# spares that a patch uses, from its 'use' lines
proc patch_spares {} {
  if {![info exists ::env(PATCH_FILE)]} {
    return {}
  }
  set handle [open $::env(PATCH_FILE)]
  set used [regexp -all -inline -line {^\s*use\s+(\S+)} [read $handle]]
  close $handle
  return [lmap {- name} $used {set name}]
}

# Every stage after the floorplan must leave the spares exactly as the floorplan
# made them. A spare that a patch uses keeps its master and place, and is no
# longer dont_touch.
proc check_spares {} {
  set used [patch_spares]
  set handle [open $::spare_record_file]
  set expected [split [string trim [read $handle]] \n]
  close $handle
  set found [spare_record]
  if {![llength $expected]} {
    error "$::spare_record_file lists no spare cells"
  }
  set differences {}
  foreach line $expected {
    set name [lindex $line 0]
    set now [lsearch -inline -index 0 -exact $found $name]
    if {$now eq ""} {
      lappend differences "$name is gone"
    } elseif {$name in $used} {
      if {[lrange $now 1 5] ne [lrange $line 1 5] || [lindex $now 6] ne "free"} {
        lappend differences "$name, used by the patch, was {[lrange $line 1 6]}, is {[lrange $now 1 6]}"
      }
    } elseif {$now ne $line} {
      lappend differences "$name was {[lrange $line 1 end]}, is {[lrange $now 1 end]}"
    }
  }
  foreach line $found {
    if {[lsearch -index 0 -exact $expected [lindex $line 0]] < 0} {
      lappend differences "[lindex $line 0] is new"
    }
  }
  if {[llength $differences]} {
    error "spare cells changed: [join [lrange $differences 0 9] {; }]"
  }
  if {[llength $used]} {
    puts "spare cells: [llength $used] used by the patch, [expr {[llength $found] - [llength $used]}] unchanged"
  } else {
    puts "spare cells unchanged: [llength $found]"
  }
}
