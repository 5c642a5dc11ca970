source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# CLOCK PIN SLEW
# The leaf split of the clock stage can leave a leaf buffer driving a sink far from itself, and
# no stage before this one reads clock slew on routed wires. In full run 22 the clock pin of
# g_ingress[7].u_ingress.entry[261] lay 18.7 um from its leaf buffer clkbuf_split_67, on a leaf net
# of five registers and a dummy load that spanned 26 by 19 um, and its slew at TT on the hand-off
# parasitics was 66.4 ps against the specification's 60 ps; the leaf buffer clkbuf_split_69 of the
# same branch sat 3.8 um from it. Every clock pin on a leaf net whose slew, the worst of the three
# corners, is over SLEW_TARGET moves to the output net of the nearest leaf buffer on the same
# branch that lies nearer to it than its own leaf buffer. A register moves only if, with its new
# arrival, the checks that the arrival makes worse keep KEEP_SLACK in func and in shift, and the
# new arrival stays within its clock's earliest and latest sinks. Every register left on or added
# to a changed leaf net must keep KEEP_SLACK on its setup and hold paths in both modes, since its
# arrival moves by the changed load. A dummy load, which times nothing, moves on the same terms
# for the registers beside it.

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The worst slack of the paths given, scan-in pins included.
proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Setup and hold into the register's data pins and out of its clock pin, in the SDC loaded.
proc register_slacks {cell_name} {
  set cell [get_cells $cell_name]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock==1"]
  set data_pins [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
  set result {}
  foreach {pins from} [list $data_pins 0 $clock_pins 1] {
    foreach delay {max min} {
      if {[llength $pins] == 0} {
        lappend result 1e9
        continue
      }
      set ends [expr {$from ? "-from" : "-to"}]
      lappend result [worst_slack [find_timing_paths $ends $pins -path_delay $delay \
        -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]]
    }
  }
  # setup in, hold in, setup out, hold out
  return $result
}

# PARASITICS
set stage [file rootname [file tail $::env(OUTPUT_DB)]]
set ::env(SPEF_FILE) $::env(REPORTS)/$stage.spef
# A dry run reads the parasitics that it is given.
if {[info exists ::env(DRY_SPEF)]} {
  set ::env(SPEF_FILE) $::env(DRY_SPEF)
}

# SHIFT SLACKS
# A session of its own reads the shift SDC on the same parasitics and writes the slacks of the
# registers that the func session names.
if {[info exists ::env(SLACK_NAMES)]} {
  read_routed constraints/ivh_shift.sdc $::env(SPEF_FILE)
  set channel [open $::env(SLACK_NAMES)]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set out [open $::env(SLACK_OUT) w]
  foreach name $names {
    puts $out [concat [list $name] [register_slacks $name]]
  }
  close $out
  exit
}

if {![info exists ::env(DRY_SPEF)]} {
  exec openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
}
read_routed $::env(SDC_FILE) $::env(SPEF_FILE)

# A sink is a register or SRAM clock pin: the input of any cell but a clock buffer, inverter or
# gate. A leaf net is driven by a buffer and has only sinks and dummy loads.
proc is_sink {iterm} {
  if {[$iterm isOutputSignal]} {
    return 0
  }
  set cell [[[$iterm getInst] getMaster] getName]
  return [expr {![string match BUF* $cell] && ![string match INV* $cell] && ![string match ICG* $cell]}]
}

# A dummy load is a buffer or inverter of the clock stage whose output is left unconnected.
proc is_dummy {iterm} {
  set y [[$iterm getInst] findITerm Y]
  return [expr {$y != "NULL" && [$y getNet] == "NULL"}]
}

proc leaf_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![is_sink $iterm] && ![is_dummy $iterm]} {
      return ""
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# The earliest and latest sinks of each clock.
set bounds [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time]} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $bounds $name]} {
      lassign [dict get $bounds $name] early late
      dict set bounds $name [list [expr {min($early, $time)}] [expr {max($late, $time)}]]
    } else {
      dict set bounds $name [list $time $time]
    }
  }
}

# CANDIDATES
set target $::env(SLEW_TARGET)
set keep $::env(KEEP_SLACK)
set moves {}
set checked {}
set worst_slew 0
set leaf_nets {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  set inst [inst_of [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
    lappend leaf_nets [$iterm getNet]
  }
}
foreach net [lsort -unique $leaf_nets] {
  set driver [leaf_driver $net]
  if {$driver eq ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set slew [get_property [get_pins [pin_name $iterm]] slew_max_rise]
    if {![string is double -strict $slew]} continue
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew <= $target} continue
    set inst [$iterm getInst]
    set parent [[$driver findITerm A] getNet]
    set best ""
    set best_distance [distance $inst $driver]
    foreach load [$parent getITerms] {
      if {[$load isOutputSignal]} continue
      set sibling [$load getInst]
      if {$sibling eq $driver} continue
      set y [$sibling findITerm Y]
      if {$y == "NULL" || [$y getNet] == "NULL" || [leaf_driver [$y getNet]] eq ""} continue
      set d [distance $inst $sibling]
      if {$d < $best_distance} {
        set best [$y getNet]
        set best_distance $d
      }
    }
    if {$best eq ""} {
      utl::warn FLW 141 [format "%s: slew %.1f ps, no leaf on its branch nearer than its own" \
        [pin_name $iterm] $slew]
      continue
    }
    # The new arrival is read at the new leaf's sink nearest to the pin.
    set late ""
    set late_distance 1e30
    foreach load [$best getITerms] {
      if {[$load isOutputSignal]} continue
      set d [distance $inst [$load getInst]]
      if {$d < $late_distance} {
        set late [arrival $load]
        set late_distance $d
      }
    }
    lappend moves [list $iterm $net $best $slew [arrival $iterm] $late $best_distance]
    foreach changed [list $net $best] {
      foreach load [$changed getITerms] {
        if {![$load isOutputSignal] && ![is_dummy $load]} {
          lappend checked [[$load getInst] getName]
        }
      }
    }
  }
}
utl::info FLW 142 [format "routed clock pins on leaf nets: worst slew %.1f ps (worst of the corners), %d over %.1f ps" \
  $worst_slew [llength $moves] $target]

# SLACKS IN BOTH MODES
set slacks [dict create]
set checked [lsort -unique $checked]
foreach name $checked {
  dict set slacks $name [register_slacks $name]
}
if {[llength $checked] > 0} {
  set names_file $::env(REPORTS)/${stage}_registers.txt
  set slacks_file $::env(REPORTS)/${stage}_shift_slacks.txt
  set channel [open $names_file w]
  puts $channel [join $checked \n]
  close $channel
  exec env SLACK_NAMES=$names_file SLACK_OUT=$slacks_file \
    openroad -exit -no_splash -threads $::env(FLOW_THREADS) flow/eco_clock_slew.tcl >@ stdout 2>@ stderr
  set channel [open $slacks_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != [llength $checked]} {
    utl::error FLW 143 "shift slacks for [llength $lines] of [llength $checked] registers"
  }
  foreach line $lines {
    set name [lindex $line 0]
    set func [dict get $slacks $name]
    set both {}
    foreach f $func s [lrange $line 1 end] {
      lappend both [expr {min($f, $s)}]
    }
    dict set slacks $name $both
  }
}

# MOVES
set dry [info exists ::env(DRY_RUN)]
remove_fillers
global_route -start_incremental
set touched_nets {}
set moved 0
foreach move $moves {
  lassign $move iterm net best slew early late distance
  set inst [$iterm getInst]
  set name [$inst getName]
  set ok 1
  set why {}
  # Registers beside it on both leaf nets.
  foreach changed [list $net $best] {
    foreach load [$changed getITerms] {
      if {[$load isOutputSignal] || [is_dummy $load] || [$load getInst] eq $inst} continue
      set other [[$load getInst] getName]
      set worst [tcl::mathfunc::min {*}[dict get $slacks $other]]
      if {$worst < $keep} {
        set ok 0
        lappend why [format "%s keeps %.1f ps" $other $worst]
      }
    }
  }
  set delay [expr {$late - $early}]
  if {[is_dummy $iterm]} {
    set text "dummy load"
  } else {
    lassign [dict get $slacks $name] setup_in hold_in setup_out hold_out
    if {$delay > 0} {
      set worse [expr {min($hold_in, $setup_out) - $delay}]
    } else {
      set worse [expr {min($setup_in, $hold_out) + $delay}]
    }
    if {$worse < $keep} {
      set ok 0
      lappend why [format "its own checks keep %.1f ps" $worse]
    }
    foreach clock [get_property [get_pins [pin_name $iterm]] clocks] {
      lassign [dict get $bounds [get_name $clock]] first last
      if {$late < $first || $late > $last} {
        set ok 0
        lappend why [format "%s sinks span %.1f to %.1f ps" [get_name $clock] $first $last]
      }
    }
    set text [format "slacks %.1f %.1f %.1f %.1f ps" $setup_in $hold_in $setup_out $hold_out]
  }
  utl::info FLW 144 [format "%s: slew %.1f ps on %s, to %s (%.1f um), arrival %.1f to %.1f ps, %s: %s" \
    [pin_name $iterm] $slew [$net getName] [$best getName] [expr {$distance / 1000.0}] $early $late \
    $text [expr {$ok ? "moved" : "left, [join $why {, }]"}]]
  if {!$ok || $dry} continue
  $iterm disconnect
  $iterm connect $best
  lappend touched_nets $net $best
  incr moved
}
utl::info FLW 145 "$moved clock pins moved to a nearer leaf"
if {$dry} {
  exit
}
if {$moved < [llength $moves]} {
  utl::error FLW 146 "[expr {[llength $moves] - $moved}] clock pins over $target ps left on their leaf"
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
utl::info FLW 147 "$redone clock nets to route again"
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
  utl::error FLW 148 "detailed route failed, see $log: $failure"
}
file delete $preroute
