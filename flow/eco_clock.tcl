source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK SKEW ECO
# The tree is balanced on the placement estimate, on which a long clock wire is about half as
# slow as once it is routed and extracted. Under the entry gates of agents whose entries spread
# across the die's middle, the gate's one buffer drives a dozen leaf buffers over up to 40 x 80 um,
# and that stage took 70 to 94 ps routed against 48 ps estimated: in full run 13 those entries
# were the latest fclk sinks (441.1 ps) and the skew 97.4 ps, against the 80 ps of the
# requirement. This stage reads the routed arrivals and moves the clock of each gate whose latest
# sink lies more than SKEW_TARGET after the earliest sink of the domain:
#  - up one level: the gate's clock pin goes to the input net of the buffer that drove it, which
#    takes that buffer's delay off every sink of the gate, where the gate's earliest sink then
#    still lies at least FLOOR_MARGIN after the earliest sink of the domain;
#  - otherwise, where the gate's own sinks spread over more than the target allows, its buffer is
#    split: the half of its loads that is reached last gets a copy of the buffer beside it, fed by
#    the gate, so that neither drives the whole spread.
# A change is made only if the paths that it shortens keep KEEP_SLACK of hold, and the paths into
# the moved registers and gate keep KEEP_SLACK of setup, beyond the change of arrival (paths that
# start and end in the moved group are unchanged; see SAFETY for the scan chain's hops). A
# buffer left driving nothing is removed. Changed nets are routed again. A gate lifted one level
# gained 25 to 32 ps on full run 13's routes.

# PARASITICS
# Extracted in a session of its own, since extract_parasitics strips the router's patch shapes
# from the wires that this session routes further and writes.
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::env(SPEF_FILE) $::env(REPORTS)/$stage.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_routed $::env(SDC_FILE) $::env(SPEF_FILE)

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc inst_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The clock gate above a clock net, through buffers, or "" for the ungated tree.
proc gate_above {net} {
  for {set level 0} {$level < 30} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      return $inst
    }
    if {![string match BUF* $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SINKS
# As the skew check counts them: every fclk clock pin of a register or SRAM, clock gates left out.
proc measure {} {
  set sinks [dict create]
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set on_fclk 0
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "fclk"} {
        set on_fclk 1
      }
    }
    if {!$on_fclk} continue
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      utl::error FLW 110 "[get_full_name $pin] has no fclk arrival"
    }
    dict set sinks [get_full_name $pin] $value
    set ::sink_pin([get_full_name $pin]) $pin
  }
  return $sinks
}

proc spread {sinks} {
  set values [dict values $sinks]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sinks [measure]
lassign [spread $sinks] earliest latest
utl::info FLW 111 [format "routed fclk sinks %d, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  [dict size $sinks] $earliest $latest [expr {$latest - $earliest}]]

# Sinks by gate.
set by_gate [dict create]
foreach {name value} $sinks {
  regsub {/[^/]*$} $name {} inst_name
  set inst [inst_of $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 112 "$inst_name not found in the database"
  }
  set pin [lindex [split $name /] end]
  set gate [gate_above [[$inst findITerm $pin] getNet]]
  if {$gate eq ""} continue
  dict lappend by_gate [$gate getName] [list $name $value]
}

set limit [expr {$earliest + $::env(SKEW_TARGET)}]
set floor [expr {$earliest + $::env(FLOOR_MARGIN)}]
set keep $::env(KEEP_SLACK)

# SAFETY
# A group of sinks moved earlier by gain: paths that it launches lose hold, and paths that it
# captures, and its gate's enable, lose setup, except where both ends move together. The worst
# slack over the other paths is read from the 500 worst endpoints; past them, the slack of the
# last one read bounds the rest. Scan-in pins are left out of the hold bound: their paths are the
# chain's hops, which the shift ECO that follows repairs on its own extracted wires (in full run 13
# every gate that this stage would have moved had a hop of 5 to 17 ps of hold slack at FF).
proc worst_outside {paths members} {
  set worst 1e9
  set last 1e9
  set ::worst_end ""
  foreach path $paths {
    set slack [get_property $path slack]
    set last $slack
    set end_pin [get_property $path endpoint]
    if {[get_property $end_pin lib_pin_name] eq "SI"} continue
    set end [get_cells -of_objects $end_pin]
    set start [get_property [get_property $path startpoint] full_name]
    regsub {/[^/]*$} $start {} start
    if {[dict exists $members [get_full_name $end]] && [dict exists $members $start]} continue
    if {$slack < $worst} {
      set worst $slack
      set ::worst_end [get_full_name [get_property $path endpoint]]
    }
  }
  if {[llength $paths] >= 500} {
    set worst [expr {min($worst, $last)}]
  }
  return $worst
}

proc safe {names gate gain keep} {
  set clock_pins [lmap name $names {set ::sink_pin($name)}]
  set members [dict create]
  set data_pins {}
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    dict set members [get_full_name $cell] 1
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {![get_property $input is_clock]} {
        lappend data_pins $input
      }
    }
  }
  foreach input [get_pins -of_objects [get_cells [$gate getName]] -filter "direction==input"] {
    if {![get_property $input is_clock]} {
      lappend data_pins $input
    }
  }
  set hold [worst_outside [find_timing_paths -from $clock_pins -path_delay min \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] $members]
  set hold_end $::worst_end
  set setup [worst_outside [find_timing_paths -to $data_pins -path_delay max \
    -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] $members]
  return [list [expr {$hold >= $gain + $keep && $setup >= $gain + $keep}] $hold $setup $hold_end]
}

# Gates latest first.
set order {}
dict for {gate members} $by_gate {
  set values [lmap member $members {lindex $member 1}]
  lappend order [list $gate [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $members]
}
set order [lsort -real -decreasing -index 2 $order]

# CHANGES
# DRY_RUN reports the decisions and stops.
set dry [info exists ::env(DRY_RUN)]
remove_fillers
global_route -start_incremental
set touched_nets {}
set new_cells {}
set removed {}
set lifted 0
set split 0
foreach entry $order {
  lassign $entry gate_name low high members
  if {$high <= $limit} break
  set gate [inst_of $gate_name]
  set clock_pins [lmap member $members {lindex $member 0}]
  set gate_clock [$gate findITerm CLK]
  set clock_net [$gate_clock getNet]
  set above [[$clock_net getFirstOutput] getInst]
  set above_cell [[$above getMaster] getName]
  set gate_arrival [arrival [$gate getName]/CLK]

  if {[string match BUF* $above_cell]} {
    set gain [expr {$gate_arrival - [arrival [$above getName]/A]}]
    if {$low - $gain >= $floor} {
      lassign [safe $clock_pins $gate $gain $keep] ok hold setup hold_end
      set verdict [expr {$ok ? "lifted" : "left"}]
      utl::info FLW 113 [format "%s: sinks %.1f to %.1f ps, one level up gains %.1f ps; hold from %.1f (%s), setup to %.1f ps: %s" \
        $gate_name $low $high $gain $hold $hold_end $setup $verdict]
      if {$ok && !$dry} {
        set upper [[$above findITerm A] getNet]
        $gate_clock disconnect
        $gate_clock connect $upper
        lappend touched_nets $upper
        incr lifted
        # A buffer left without loads goes, with its net.
        if {[llength [$clock_net getITerms]] == 1} {
          utl::info FLW 120 "[$above getName] drives nothing now and is removed"
          lappend removed [$above getName]
          odb::dbInst_destroy $above
          odb::dbNet_destroy $clock_net
        } else {
          lappend touched_nets $clock_net
        }
      }
      continue
    }
  }

  # Split the gate's buffer: its later half of loads gets a copy.
  set gated_net [[$gate findITerm GCLK] getNet]
  set buffers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    utl::info FLW 114 [format "%s: sinks %.1f to %.1f ps, no single buffer under the gate: left" $gate_name $low $high]
    continue
  }
  set buffer [lindex $buffers 0]
  set branch [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$branch getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    lappend loads [list $iterm [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  if {[llength $loads] < 4} {
    utl::info FLW 114 [format "%s: sinks %.1f to %.1f ps, %d loads under its buffer: left" $gate_name $low $high [llength $loads]]
    continue
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  lassign [safe $clock_pins $gate [expr {$high - $limit}] $keep] ok hold setup hold_end
  set verdict [expr {$ok ? "split" : "left"}]
  utl::info FLW 115 [format "%s: sinks %.1f to %.1f ps, buffer split, %d of %d loads to the copy; hold from %.1f (%s), setup to %.1f ps: %s" \
    $gate_name $low $high [llength $far] [llength $loads] $hold $hold_end $setup $verdict]
  if {!$ok || $dry} continue
  incr split
  set index $split
  while {[$block findInst clkbuf_eco_$index] != "NULL"} {
    incr index
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_eco_$index]
  $copy setLocation {*}[$buffer getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $gated_net
  set copy_net [odb::dbNet_create $block clknet_eco_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lappend touched_nets $gated_net $branch $copy_net
  lappend new_cells $copy
}
utl::info FLW 116 "$lifted gates lifted one level, $split gate buffers split"
if {$dry} {
  exit
}

# Only the new buffers may move, so that the wires of their neighbours stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 117 "$violations placement violations"
}
global_connect

# WIRES TO REDO
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
set redone 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr redone
}
utl::info FLW 118 "$redone clock nets to route again"
source flow/eco_window.tcl
global_route -end_incremental -allow_congestion

# ROUTE
# As in the main route, the router reads the written database in a session of its own.
set preroute [file rootname $::env(OUTPUT_DB)]_preroute.odb
write_db $preroute
set log $::env(REPORTS)/${stage}_route.log
set ::env(INPUT_DB) $preroute
set ::env(DRC_REPORT) $::env(REPORTS)/${stage}_drc.rpt
if {[catch {exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_route.tcl \
              |& tee $log >@ stdout} failure]} {
  utl::error FLW 119 "detailed route failed, see $log: $failure"
}
file delete $preroute
