source $::env(FLOW_DIR)/config.tcl
source $flow_dir/libraries.tcl
read_def $::env(PICTURE_DEF)

# layers and nets to show, as display controls
set options {}
foreach {control value} {
    "Layers/*" false
    "Layers/Metal2" true
    "Layers/Metal3" true
    "Layers/Metal4" true
    "Layers/Metal5" true
    "Layers/TopMetal1" true
    "Instances/*" true
    "Misc/Instances/Names" false
    "Misc/Instances/Pins" false
  } {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
