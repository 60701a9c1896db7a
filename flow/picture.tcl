source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
source $flow_dir/picture_labels.tcl
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set width $::env(PICTURE_WIDTH)
set text_size [expr {max(7, round($width / 64.0))}]

# cells, macros and the nets of the signal pins, without the power grid
# The pin markers are drawn only while the pin names are on. At this scale the
# names themselves are too small to be drawn.
foreach {control value} {
    "Layers/*" true
    "Nets/*" true
    "Nets/Power" false
    "Nets/Ground" false
    "Instances/*" true
    "Instances/Physical/*" false
    "Misc/Instances/*" false
    "Blockages/*" false
    "Tracks/*" false
    "Shape Types/Pins" true
    "Shape Types/Pin Names" true
  } {
  gui::set_display_controls $control visible $value
}

# macros, labelled by master and bank index
set labels {}
foreach inst [$block getInsts] {
  set text [macro_label $inst]
  if {$text eq ""} {
    continue
  }
  set name [$inst getName]
  gui::highlight_inst $name 7
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set anchor center
  # The window memory is narrower than its name, which goes beside it in the logic core.
  if {[[$inst getMaster] getName] eq $window_master} {
    set x [ord::dbu_to_microns [$box xMax]]
    set anchor "left center"
  }
  lappend labels [list $x $y $text $anchor white]
}
if {[llength $labels] != 10} {
  error "expected ten macros, found [llength $labels]"
}

# pin groups: highlight group, colour and label
set pin_styles {
  adc {1 yellow "ADC stream"}
  map {2 cyan map}
  bus {4 red bus}
  scan {3 magenta scan}
}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net isSpecial]} {
    continue
  }
  dict for {group setting} $pin_groups {
    foreach pattern [lindex $setting 1] {
      if {[string match $pattern [$bterm getName]]} {
        gui::focus_net $net
        gui::highlight_net [$net getName] [lindex [dict get $pin_styles $group] 0]
        set box [$bterm getBBox]
        dict lappend pin_boxes $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
      }
    }
  }
}

# margins in pixels, wide enough for the pin labels
set margins {left 8 right 8 bottom 8 top 8}
dict for {group setting} $pin_groups {
  if {![dict exists $pin_boxes $group]} {
    error "pin group $group has no pins"
  }
  set side [lindex $setting 0]
  set text [lindex [dict get $pin_styles $group] 2]
  if {$side in {left right}} {
    set need [expr {round(0.9 * $text_size * [string length $text]) + 24}]
  } else {
    set need [expr {round(1.6 * $text_size) + 20}]
  }
  dict set margins $side [expr {max([dict get $margins $side], $need)}]
}

# area around the die
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set scale [expr {($die_x1 - $die_x0) / ($width - [dict get $margins left] - [dict get $margins right])}]
# The viewer leaves out instances less than a pixel high, so a narrower picture loses every cell.
if {$scale > $row_height} {
  error [format "%.2f um a pixel is more than a row, so no cell would be drawn: widen the picture" $scale]
}
set area [list [expr {$die_x0 - $scale * [dict get $margins left]}] [expr {$die_y0 - $scale * [dict get $margins bottom]}] \
  [expr {$die_x1 + $scale * [dict get $margins right]}] [expr {$die_y1 + $scale * [dict get $margins top]}]]

# pin labels outside the die, clear of the pin markers
set gap [expr {16 * $scale}]
dict for {group boxes} $pin_boxes {
  set xs {}
  set ys {}
  foreach {x0 y0 x1 y1} $boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  switch [lindex [dict get $pin_groups $group] 0] {
    left {
      set x [expr {$die_x0 - $gap}]
      set anchor "right center"
    }
    right {
      set x [expr {$die_x1 + $gap}]
      set anchor "left center"
    }
    bottom {
      set y [expr {$die_y0 - $gap}]
      set anchor "top center"
    }
    top {
      set y [expr {$die_y1 + $gap}]
      set anchor "bottom center"
    }
  }
  lassign [dict get $pin_styles $group] highlight colour text
  lappend labels [list $x $y $text $anchor $colour]
}

draw_labels $labels $scale $text_size

# save_image only warns when it cannot write the file
file delete -force $::env(PICTURE_FILE)
save_image -width $width -area $area $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  error "no picture written to $::env(PICTURE_FILE)"
}
