source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
source $flow_dir/picture_labels.tcl
read_def $::env(CONGESTION_DEF)

set block [ord::get_db_block]
set width $::env(CONGESTION_WIDTH)
set text_size [expr {max(7, round($width / 64.0))}]

# window, inside the die
set window $::env(CONGESTION_WINDOW)
if {[llength $window] != 4} {
  error "window '$window' is not x0 y0 x1 y1 in um"
}
foreach value $window {
  if {![string is double -strict $value]} {
    error "window '$window' is not x0 y0 x1 y1 in um"
  }
}
lassign $window x0 y0 x1 y1
set die [$block getDieArea]
if {$x0 >= $x1 || $y0 >= $y1 || $x0 < [ord::dbu_to_microns [$die xMin]] || $y0 < [ord::dbu_to_microns [$die yMin]]
    || $x1 > [ord::dbu_to_microns [$die xMax]] || $y1 > [ord::dbu_to_microns [$die yMax]]} {
  error "window $window is empty or reaches outside the die"
}
set scale [expr {double($x1 - $x0) / $width}]
# The viewer leaves out instances less than a pixel high.
if {$scale > $row_height} {
  error [format "%.2f um a pixel is more than a row, so no cell would be drawn: widen the picture" $scale]
}

# congestion report, four lines for each gcell edge over capacity
set report $::env(CONGESTION_REPORT)
set file [open $report]
set lines [split [read -nonewline $file] \n]
close $file
if {[llength $lines] % 4 != 0} {
  error "$report has [llength $lines] lines, not four for each edge"
}
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set edges {}
foreach {type sources comment bbox} $lines {
  set line [expr {[llength $edges] * 4 + 1}]
  if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $type -> direction]} {
    error "$report:$line: not an edge: $type"
  }
  if {![regexp {^\s+srcs:( net:\S+)*$} $sources]} {
    error "$report:[expr {$line + 1}]: not a list of nets: $sources"
  }
  if {![regexp {^\s+comment: capacity:([0-9]+) usage:([0-9]+) congestion:([0-9]+)$} $comment -> capacity usage over]} {
    error "$report:[expr {$line + 2}]: no capacity, usage and congestion: $comment"
  }
  # The congestion field is the router's own overflow, which can differ from usage less
  # the printed capacity, so it is counted as it stands.
  if {$over <= 0} {
    error "$report:[expr {$line + 2}]: edge with no overflow: $comment"
  }
  if {![regexp "^\\s+bbox = \\($number, $number\\) - \\($number, $number\\) on Layer -\$" $bbox -> bx0 by0 bx1 by1]} {
    error "$report:[expr {$line + 3}]: no box: $bbox"
  }
  lappend edges [list $direction $over $bx0 $by0 $bx1 $by1]
}

# edges whose gcell centre is in the window, and their gcells
set counts {die 0 window 0 Horizontal 0 Vertical 0}
set tracks {die 0 window 0}
set gcells {}
foreach edge $edges {
  lassign $edge direction over bx0 by0 bx1 by1
  dict incr counts die
  dict incr tracks die $over
  set x [expr {($bx0 + $bx1) / 2}]
  set y [expr {($by0 + $by1) / 2}]
  if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
    dict incr counts window
    dict incr counts $direction
    dict incr tracks window $over
    dict incr gcells [list $x $y [expr {min($bx1 - $bx0, $by1 - $by0)}]]
  }
}
set summary [format "%d edges, %d tracks over capacity" [dict get $counts window] [dict get $tracks window]]
puts [format "congestion: window %s um: %s (%d vertical, %d horizontal) in %d gcells" $window $summary \
  [dict get $counts Vertical] [dict get $counts Horizontal] [dict size $gcells]]
puts [format "congestion: die: %d edges, %d tracks over capacity" [dict get $counts die] [dict get $tracks die]]

# cells and macros, without wires, power grid or fill
foreach {control value} {
    "Layers/*" true
    "Nets/*" false
    "Instances/*" true
    "Instances/Physical/*" false
    "Misc/Instances/*" false
    "Blockages/*" false
    "Tracks/*" false
  } {
  gui::set_display_controls $control visible $value
}

# Each gcell with an edge over capacity gets a red square glyph nine tenths of its
# width. The viewer's own markers shrink to thin crosses at this scale.
set count 0
foreach gcell [dict keys $gcells] {
  lassign $gcell x y size
  gui::add_label $x $y "\u25a0" center red [expr {max(3, int(0.9 * $size / $scale))}] [format gcell%03d [incr count]]
}

# macros in the window, labelled at the middle of their part in it
set labels {}
foreach inst [$block getInsts] {
  set text [macro_label $inst]
  if {$text eq ""} {
    continue
  }
  gui::highlight_inst [$inst getName] 7
  set box [$inst getBBox]
  set left [expr {max($x0, [ord::dbu_to_microns [$box xMin]])}]
  set right [expr {min($x1, [ord::dbu_to_microns [$box xMax]])}]
  set bottom [expr {max($y0, [ord::dbu_to_microns [$box yMin]])}]
  set top [expr {min($y1, [ord::dbu_to_microns [$box yMax]])}]
  if {$right - $left < 2 * $text_size * $scale || $top - $bottom < 2 * $text_size * $scale} {
    continue
  }
  lappend labels [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $text center white]
}

lappend labels [list [expr {$x0 + 8 * $scale}] [expr {$y1 - 8 * $scale}] $summary "top left" yellow]
draw_labels $labels $scale $text_size

# save_image only warns when it cannot write the file
file delete -force $::env(CONGESTION_FILE)
save_image -width $width -area $window $::env(CONGESTION_FILE)
if {![file exists $::env(CONGESTION_FILE)]} {
  error "no picture written to $::env(CONGESTION_FILE)"
}
