# A failed step must end the run with a non-zero status, also where the shell stays open.
if {[catch {source $::env(FLOW_DIR)/$::env(STAGE).tcl} message]} {
  puts stderr "Error: $::env(STAGE) failed: $message"
  puts stderr $::errorInfo
  exit 1
}
exit 0
