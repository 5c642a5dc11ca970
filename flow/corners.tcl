# Worst setup and hold endpoint of each path group, at each corner loaded.
proc report_corners {} {
  foreach scene [sta::scenes] {
    puts "corner $scene"
    report_checks -scenes $scene -path_delay max -format end -group_path_count 1
    report_checks -scenes $scene -path_delay min -format end -group_path_count 1
  }
}

# The routed database's SDC is read between two reads of its SPEF, as at sign-off. The port budgets'
# reference registers are then chosen on the extracted wires, and the second read reaches the
# nets whose reduced models the timer kept from before the SDC's loads.
proc read_routed {sdc spef} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
  uplevel #0 [list read_sdc $sdc]
  foreach corner {ss tt ff} {
    read_spef -corner $corner $spef
  }
}
