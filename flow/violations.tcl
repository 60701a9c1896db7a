# markers of the router's own check on the wires as they stand, counted from its report
proc router_violations {report} {
  file delete -force $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "the router's check wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -line {^\s*violation type:} $text]
}
