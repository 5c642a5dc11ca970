source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# SINKS ABOVE THE LEAVES
# The tree builder hangs a few register clock pins on a branch net beside the leaf buffers that
# the branch drives, so they get the branch's arrival, one leaf stage before the rest. In full
# run 22 four such pins were the earliest fclk sinks after the clock ECO (318.1 to 332.7 ps, the
# next one 336.6 ps) and set the skew at 95.8 ps. Each sink above the leaves that lies more than
# SKEW_TARGET before the latest sink moves to the output net of the nearest leaf buffer on its
# branch. A move is made only if the paths into the register keep KEEP_SLACK of hold, and the
# paths out of it KEEP_SLACK of setup, beyond its later arrival. Scan-in pins are left out of the
# hold bound, as in the clock ECO: the shift ECO that follows repairs the chain's hops.

# PARASITICS
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::env(SPEF_FILE) $::env(REPORTS)/$stage.spef
exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
read_routed $::env(SDC_FILE) $::env(SPEF_FILE)

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A sink is a register or SRAM clock pin: the input of any cell but a clock buffer, inverter or gate.
proc is_sink {iterm} {
  if {[$iterm isOutputSignal]} {
    return 0
  }
  set cell [[[$iterm getInst] getMaster] getName]
  return [expr {![string match BUF* $cell] && ![string match INV* $cell] && ![string match ICG* $cell]}]
}

proc inst_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A leaf buffer drives only sinks.
proc leaf_net {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [[$inst findITerm Y] getNet]
  if {$net == "NULL"} {
    return ""
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    if {![is_sink $iterm]} {
      return ""
    }
    incr sinks
  }
  return [expr {$sinks > 0 ? $net : ""}]
}

# SINKS
set sinks {}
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
  lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set sinks [lsort -real -index 1 $sinks]
set earliest [lindex $sinks 0 1]
set latest [lindex $sinks end 1]
utl::info FLW 131 [format "routed fclk sinks %d, earliest %.1f ps, latest %.1f ps, skew %.1f ps" \
  [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]
set limit [expr {$latest - $::env(SKEW_TARGET)}]
set keep $::env(KEEP_SLACK)

proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    if {[get_property [get_property $path endpoint] lib_pin_name] eq "SI"} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# MOVES
set dry [info exists ::env(DRY_RUN)]
remove_fillers
global_route -start_incremental
set touched_nets {}
set moved 0
foreach entry $sinks {
  lassign $entry name early
  if {$early >= $limit} break
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set inst [inst_of [get_full_name $cell]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set branch [$iterm getNet]

  # The nearest leaf buffer on the same branch.
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach load [$branch getITerms] {
    if {[$load isOutputSignal]} continue
    set leaf [leaf_net [$load getInst]]
    if {$leaf eq ""} continue
    lassign [[$load getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} continue

  # The new arrival is read at the leaf's sink nearest to the register.
  set late ""
  set late_distance 1e30
  foreach load [$best getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $late_distance} {
      set late [arrival [pin_name $load]]
      set late_distance $distance
    }
  }
  set delay [expr {$late - $early}]
  set data_pins [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
  set hold [worst_slack [find_timing_paths -to $data_pins -path_delay min \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]]
  set setup [worst_slack [find_timing_paths -from $pin -path_delay max \
    -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]]
  set ok [expr {$late <= $latest && $hold >= $delay + $keep && $setup >= $delay + $keep}]
  utl::info FLW 133 [format "%s at %.1f ps on %s: to %s at %.1f ps (%.1f um), hold from %.1f, setup from %.1f ps: %s" \
    $name $early [$branch getName] [$best getName] $late [expr {$best_distance / 1000.0}] $hold $setup \
    [expr {$ok ? "moved" : "left"}]]
  if {!$ok || $dry} continue
  $iterm disconnect
  $iterm connect $best
  lappend touched_nets $branch $best
  incr moved
}
utl::info FLW 134 "$moved sinks moved to a leaf"
if {$dry} {
  exit
}

# WIRES TO REDO
set redone 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr redone
}
utl::info FLW 135 "$redone clock nets to route again"
source flow/eco_pass_windows.tcl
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
  utl::error FLW 136 "detailed route failed, see $log: $failure"
}
file delete $preroute
