# Worst setup and hold slack with TNS, then the worst of each at each scene
proc report_slack_summary {} {
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach scene {slow fast} {
    puts "scene $scene"
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end -digits 1
  }
}
