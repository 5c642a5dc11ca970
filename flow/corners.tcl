# Worst setup and hold endpoint of each path group, at each corner loaded.
proc report_corners {} {
  foreach scene [sta::scenes] {
    puts "corner $scene"
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1
  }
}
