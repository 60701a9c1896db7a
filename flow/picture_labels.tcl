# macro names by master, banks by the index in their name
proc macro_label {inst} {
  set master [[$inst getMaster] getName]
  if {$master eq $::bank_master} {
    if {![regexp $::bank_index_pattern [$inst getName] -> index]} {
      error "bank [$inst getName] has no bank index"
    }
    return "bank $index"
  }
  if {$master eq $::param_master} {
    return "parameter memory"
  }
  if {$master eq $::window_master} {
    return "window memory"
  }
  return ""
}

# Each label is drawn in black one pixel off on four sides and then in colour, so
# that it stays legible over the cells.
proc draw_labels {labels scale text_size} {
  set count 0
  foreach label $labels {
    lassign $label x y text anchor colour
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      gui::add_label [expr {$x + $dx * $scale}] [expr {$y + $dy * $scale}] $text $anchor black $text_size \
        [format label%03d [incr count]]
    }
    gui::add_label $x $y $text $anchor $colour $text_size [format label%03d [incr count]]
  }
}
