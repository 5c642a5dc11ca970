source flow/setup.tcl
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM clock pin is driven by its own gate in the SRAM wrapper. The tree builder would put
# those gates on a tree of their own, clocked well ahead of the flops, so their clock pins are
# taken off the root nets here. Once the tree is built, each gate is hung one level above the leaf
# of the flops that launch into its SRAM port, because the port's inputs need 50 ps of hold.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {rclk wclk}} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 27 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend sram_gates [list [$gate getName] [$inst getName] $pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 20 "[llength $sram_gates] SRAM clock gates taken off the tree"

# CLOCK MUXES
# Each tree starts at its clock mux, which is moved next to its clock pin so that the port's net
# stays short. Muxes and clock gates take SLVT, which keeps the insertion inside its budget.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {mux pin} {u_fclk_mux fclk u_lclk_mux lclk} {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu)}]
  foreach cell {u_mux u_select} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(AO22x2|ICGx1|ICGx8DC)_ASAP7_75t_R$} $name -> cell]} {
    if {[string match ICG* $cell] || [string match *_mux.u_mux [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    }
  }
}
detailed_placement

# TREE
# Clock buffers may be SLVT, so the insertion stays inside its budget with the mux and ICG stages.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -apply_ndr none
repair_clock_nets

# GATED LEAVES
# The tree builder ends its H-tree at 15 sinks a leaf whatever the cluster settings, and leaves its
# leaf buffers at the tree's branch points. Under the ingress entry gates, whose 80 flops spread
# over 40 x 56 um, a leaf of 8 to 10 sinks then spanned up to 27 x 30 um with its buffer at one
# corner, and the far sinks' clock slew at TT read up to 70.4 ps on extracted wires (full run 8,
# limit 60). Each leaf behind a clock gate has its buffer moved to the middle of its sinks. One
# whose sinks still lie more than LEAF_REACH from it is cut in two across its longer side, and
# the second half gets a copy of the buffer in its middle, fed from the same parent net, so every
# sink keeps the number of stages that the tree balanced.
set leaf_reach [expr {$::env(LEAF_REACH) * $dbu}]

proc gated {net} {
  for {set level 0} {$level < 20} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      return 1
    }
    if {![string match BUF* $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc sink_middle {sinks} {
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc reach {point sinks} {
  lassign $point x y
  set far 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $far
}

set moved_count 0
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set buffer [$driver getInst]
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
      set leaf 0
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] == 0 || ![gated [[$buffer findITerm A] getNet]]} continue

  $buffer setLocation {*}[sink_middle $sinks]
  incr moved_count
  if {[reach [sink_middle $sinks] $sinks] <= $leaf_reach || [llength $sinks] < 4} continue

  # Cut at the median of the longer side.
  set xs [lmap sink $sinks {lindex [[$sink getInst] getLocation] 0}]
  set ys [lmap sink $sinks {lindex [[$sink getInst] getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set ordered [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $ordered] / 2}]
  set kept [lrange $ordered 0 [expr {$half - 1}]]
  set moved [lrange $ordered $half end]

  incr split_count
  $buffer setLocation {*}[sink_middle $kept]
  set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split_count]
  $copy setLocation {*}[sink_middle $moved]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  set copy_net [odb::dbNet_create $block clknet_split_$split_count]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach sink $moved {
    $sink disconnect
    $sink connect $copy_net
  }
}
utl::info FLW 26 "$moved_count gated leaf buffers moved to their sinks, $split_count leaves split at $::env(LEAF_REACH) um"

# SRAM CLOCK LEAVES
# A leaf is usable only if it comes from the pin's own root without a clock gate on the way,
# since a gated leaf would stop the SRAM clock whenever its flops are idle.
proc leaf_root {net} {
  for {set level 0} {$level < 20} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return [list $net 0]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $cell]} {
      return [list $net 1]
    }
    if {![string match BUF* $cell]} {
      return [list $net 0]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net 0]
}

# The flops behind an input pin, through at most a few gates of logic or repair buffers.
proc launch_flops {iterm} {
  set flops {}
  set frontier [list [$iterm getNet]]
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net == "NULL" || [lsearch -exact $seen $net] >= 0} continue
      lappend seen $net
      set driver [$net getFirstOutput]
      if {$driver == "NULL"} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] != "NULL"} {
        lappend flops $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $flops
}

proc distance {inst box} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Ungated leaves of flops on each root, with their buffers.
set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match clkbuf_leaf* [[$driver getInst] getName]]} continue
  lassign [leaf_root $net] top gated
  if {$gated} continue
  # Leaves that feed clock gates arrive a gate's delay early.
  set flops 0
  foreach sink [$net getITerms] {
    if {[string match *DFF* [[[$sink getInst] getMaster] getName]] || [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0} continue
  dict lappend leaves [$top getName] [list $net [$driver getInst]]
}

# Each gate hangs on the parent net of the leaf that clocks most of its port's launch flops, if
# that leaf's buffer is near. Otherwise it hangs on the parent of the nearest leaf of its root,
# whose arrival the tree balances with the launch flops' leaves. The gate is placed at the SRAM
# pin and drives only that pin, so the pin arrives at leaf level. A leaf that reaches several
# SRAMs across the macro row was seen 190 ps late.
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set macro_inputs(rclk) {ren_in raddr_in*}
set macro_inputs(wclk) {wen_in waddr_in* wdata_in*}
foreach entry $sram_gates {
  lassign $entry gate_name inst_name pin root_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set pin_box [[$inst findITerm $pin] getBBox]
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $macro_inputs($pin) {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [$iterm getNet] == "NULL"} continue
    foreach flop [launch_flops $iterm] {
      set leaf [[$flop findITerm CLK] getNet]
      dict incr votes [$leaf getName]
    }
  }

  set chosen ""
  set candidates [lsort -stride 2 -index 1 -integer -decreasing $votes]
  foreach {leaf_name count} $candidates {
    foreach pair [dict get $leaves $root_name] {
      lassign $pair net buffer
      if {[$net getName] ne $leaf_name} continue
      if {[distance $buffer $pin_box] <= $reach} {
        set chosen $leaf_name
        set how "launch leaf, $count input pins"
      }
    }
    if {$chosen ne ""} break
  }
  if {$chosen eq ""} {
    set best 1e18
    foreach pair [dict get $leaves $root_name] {
      lassign $pair net buffer
      set d [distance $buffer $pin_box]
      if {$d < $best} {
        set best $d
        set chosen [$net getName]
      }
    }
    set how "nearest leaf, [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um"
  }
  if {$chosen eq ""} {
    utl::error FLW 21 "$inst_name/$pin: no ungated leaf on $root_name"
  }

  set leaf_buffer [[[$block findNet $chosen] getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  $gate setLocation [$pin_box xMin] [$pin_box yMin]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $parent
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  utl::info FLW 22 "$inst_name/$pin: $gate_name on [$parent getName], beside the buffer of $chosen ($how)"
}

# LEGALIZE
set_placement_padding -global -left 0 -right 0
detailed_placement
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 23 "$violations placement violations"
}

# REPORT
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period
report_tns
report_wns
report_worst_slack -min

# New buffers join the supply nets.
global_connect

write_db $::env(OUTPUT_DB)
