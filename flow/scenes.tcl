# one scene for each mode and corner; the caller sets ::clock_tree_built first
set mode_constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc read_constraints {} {
  dict for {mode file} $::mode_constraints {
    read_sdc -mode $mode $file
  }
}

read_constraints
set scenes {}
dict for {mode corners} $mode_corners {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend scenes ${mode}_$corner
  }
}
source $platform_dir/setRC.tcl

# Port budgets count from the mean clock arrival, which is only timed once the scenes exist.
read_constraints

# Nets behind the test ports are constant in both modes, so timing gives them no wires
# and repairs pass them over. Their case analysis is lifted while limits are repaired.
proc release_test_ports {} {
  set ports [get_ports [list $::scan_mode_port $::scan_enable_port $::scan_in_port*]]
  dict for {mode file} $::mode_constraints {
    set_mode $mode
    unset_case_analysis $ports
  }
}

# hold buffers by name, for the count of each stage's repair
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::hold_buffer_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Sign-off times the slow corner with the extracted capacitance raised by 12% and the
# fast corner with it lowered by 12%, where a nominal SPEF left hold at the fast corner
# up to 0.04 ns better than sign-off found it. Each scene reads a copy scaled alike.
set corner_capacitance_scales {slow 1.12 fast 0.88 typ 1.0}

proc read_corner_spefs {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef does not give capacitance in units of 1 pF"
  }
  read_spef $spef
  dict for {corner scale} $::corner_capacitance_scales {
    if {$scale == 1.0} {
      continue
    }
    set scaled $::results/[file tail [file rootname $spef]]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file
    foreach scene $::scenes {
      if {[string match *_$corner $scene]} {
        read_spef -corner $scene $scaled
      }
    }
  }
}
