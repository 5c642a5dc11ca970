source flow/setup.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# A tie cell beside each load keeps the SRAM write masks and other constants off long nets.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# PORT BUFFERS
# Every switching port gets its own buffer, which the port budgets assume. buffer_ports skips ports
# under case analysis, and test_mode and scan_en, which func holds at 0, reach the whole die.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {test_mode scan_en}]

# EDGE CELLS
# The agent and snoop ports' buffers go beside their pins, and the snoop and partial-response
# registers behind them a little further in, held there while the rest is placed. Left to timing-driven placement, request input
# buffers landed up to 127.7 um from their pins (full run 3), and the snoop registers, which the
# snoop budgets need at the edges, were near them only by chance. Link ports are left out, because
# the link SRAMs stand against their edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc edge_point {bterm inset} {
  set core $::core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# Flops behind a net, directly or through one gate.
proc flops_behind {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      lappend flops $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
          lappend flops [$load getInst]
        }
      }
    }
  }
  return $flops
}

# Flops that drive a net, directly or through up to three cells (inverters after the QN-only scan
# flops, and synthesis buffers).
proc flops_ahead {net {depth 3}} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  set flops {}
  if {$depth == 0} {
    return $flops
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    lappend flops {*}[flops_ahead [$input getNet] [expr {$depth - 1}]]
  }
  return $flops
}

set buffer_inset [expr {1 * $dbu}]
set flop_inset [expr {3 * $dbu}]
set edge_cells {}
set flop_targets [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(req\d+_|prsp\d+_|snp_|crsp_)} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    set flops [flops_behind [[$buffer findITerm Y] getNet]]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    set flops [flops_ahead [[$buffer findITerm A] getNet]]
  }
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $buffer setLocation {*}[edge_point $bterm $buffer_inset]
  $buffer setPlacementStatus FIRM
  lappend edge_cells $buffer
  # Request port registers are left to placement. Held at the edge (full run 9), they stretched
  # each agent's entry flops over up to 50 um of the die's height, and the entry clock gates'
  # branches ended 30 ps late. Each ready output's port release register is held behind its pin,
  # as the snoop registers are.
  foreach flop $flops {
    if {[string match req* [$bterm getName]] && ![string match {u_fclk_reset.release_port*} [$flop getName]]} continue
    dict lappend flop_targets [$flop getName] [edge_point $bterm $flop_inset]
  }
}
# A register shared by several pins goes to the middle of their points, unless they lie far apart.
set spread_limit [expr {30 * $dbu}]
dict for {name points} $flop_targets {
  set flop [$block findInst $name]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $spread_limit || \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $spread_limit} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
  $flop setLocation [expr {int($x)}] [expr {int($y)}]
  $flop setPlacementStatus FIRM
  lappend edge_cells $flop
}
utl::info FLW 30 "[llength $edge_cells] port buffers and registers held at the agent and snoop edges"

# REGIONS AND SEED
# Trial settings only (runs/placement_trials.rst); the release flow sets none. A region holds a unit
# during global placement only, as boxes x0 y0 x1 y1 in um, of which the placer takes the bounding
# box.
source flow/regions.tcl
set created {}
set regions [list link $::env(LINK_REGION) centre $::env(CENTRE_REGION)]
set steered [expr {$::env(LINK_REGION) ne "" || $::env(CENTRE_REGION) ne "" || $::env(BAND_SEED) ne ""}]
set units [expr {$steered ? [regions::units $block] : {}}]
dict for {name boxes} $regions {
  if {$boxes eq "" || $::env(SEED_ONLY) ne ""} continue
  lappend created {*}[regions::create $block $name $boxes [dict get $units $name]]
}

# PLACEMENT
set place_options {}
if {$::env(BAND_SEED) ne ""} {
  regions::seed $block $units $regions $::env(BAND_SEED)
  lappend place_options -skip_initial_place
}
if {$::env(TWO_PHASE) ne ""} {
  regions::remove $created
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$place_options
  set created {}
  dict for {name boxes} $regions {
    if {$boxes eq ""} continue
    lappend created {*}[regions::create $block $name $boxes [dict get $units $name]]
  }
  set place_options -incremental
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$place_options

# The regions are removed before any detailed placement.
regions::remove $created

# The edge cells are legalized with the rest.
foreach inst $edge_cells {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_tns
report_wns

# New buffers and tie cells join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
