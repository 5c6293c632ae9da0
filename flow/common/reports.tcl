proc layout::instance_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# Worst slack and total negative slack over all corners, then the worst
# paths of each corner, the clock tree and the limits
proc layout::report_stage {stage corners} {
  variable reports
  set summary $reports/${stage}_summary.rpt
  report_worst_slack -max -digits 1 > $summary
  report_tns -max -digits 1 >> $summary
  report_worst_slack -min -digits 1 >> $summary
  report_tns -min -digits 1 >> $summary
  report_design_area >> $summary
  report_clock_skew -digits 1 >> $summary
  report_clock_skew -hold -digits 1 >> $summary
  report_clock_latency -digits 1 >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary

  set paths $reports/${stage}_paths.rpt
  file delete $paths
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -scenes $corner] : {}}]
    report_checks -path_delay max {*}$scope -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      >> $paths
    report_checks -path_delay min {*}$scope -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      >> $paths
  }

  set file [open $summary]
  puts "$stage:\n[read $file]"
  close $file
}
