source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# Extracted by flow/extract.tcl in a session of its own, since extract_parasitics strips the
# router's patch shapes from the wires that this session writes. The kit's one set of rules is
# read at every corner.
set ::env(SPEF_FILE) $::env(REPORTS)/6_3_eco_vt.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_routed $::env(SDC_FILE) $::env(SPEF_FILE)
report_corners

# THRESHOLD SWAPS
# Only threshold swaps: the three flavours of a cell share one footprint and pin shapes, so the
# routed wires stay as they are and no cell moves. A path under SETUP_AIM ps of setup slack takes a
# faster flavour, and a hold miss a slower one, on the data cell nearest its endpoint that has
# one, as long as the other check of that cell keeps 30 ps. repair_timing -sequence vt_swap
# crashed here. Full run 13 ended at +11.3 ps with an aim of 20 ps, with 5.2% of the cells in
# SLVT against a limit of 28%.
proc faster {name} {
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} next]} {
    return $next
  }
  return ""
}

proc slower {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next]} {
    return $next
  }
  return ""
}

proc swap_on_paths {delay choose other target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < 40} {incr round} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 20 -slack_max $target]
    if {[llength $paths] == 0} break

    # The pins of every path are read before any slack query or swap: either can update the
    # timing graph, and reading a path found before that crashed OpenSTA.
    set pin_lists {}
    foreach path $paths {
      set names {}
      foreach point [lreverse [get_property $path points]] {
        lappend names [get_full_name [get_property $point pin]]
      }
      lappend pin_lists [lrange $names 1 end]
    }

    set chosen [dict create]
    foreach names $pin_lists {
      foreach name $names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} continue
        set cell [get_cells -of_objects $pin]
        set inst [$block findInst [get_full_name $cell]]
        if {$inst == "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} continue
        set next [$choose $master]
        if {$next eq ""} continue
        set margin [get_property [get_pins -of_objects $cell -filter "direction==output"] $other]
        if {$margin < 30} continue
        dict set chosen [$inst getName] $next
        break
      }
    }
    if {[dict size $chosen] == 0} break

    dict for {name next} $chosen {
      [$block findInst $name] swapMaster [$db findMaster $next]
      incr swapped
    }
  }
  return $swapped
}

utl::info FLW 80 "[swap_on_paths max faster slack_min $::env(SETUP_AIM)] cells took a faster flavour for setup"
utl::info FLW 81 "[swap_on_paths min slower slack_max 0] cells took a slower flavour for hold"

# REPORT
report_corners
report_tns
report_tns -min

write_db $::env(OUTPUT_DB)
