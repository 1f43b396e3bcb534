# Timing, area and cells of a stage, on the parasitics that the caller set.
proc report_stage {name} {
  global build
  report_worst_slack -max -digits 1 > $build/reports/${name}_wns.txt
  report_wns -digits 1 >> $build/reports/${name}_wns.txt
  report_tns -digits 1 > $build/reports/${name}_tns.txt
  report_worst_slack -min -digits 1 > $build/reports/${name}_hold.txt
  report_design_area > $build/reports/${name}_area.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end \
    > $build/reports/${name}_endpoints.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $build/reports/${name}_paths.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $build/reports/${name}_hold_paths.txt
  report_cell_usage -file $build/reports/${name}_cells.txt
}
