# Placement regions that steer global placement, as the specification's floorplan plans it:
# the link unit around its four SRAMs and its port, the arbiter, bus register and combination in
# the band north of the replay row, and the ingress units of agents 0 to 7 and 8 to 15 in their
# bands behind the north and south edges. They are removed again before the first detailed placement
# (see global_place.tcl), because the detailed placer keeps every cell outside a group out of a
# region, and the buffers that the flow adds later join no group.
#
# Membership is taken from connectivity. Synthesis leaves most gates without a hierarchical name,
# so each named cell gives its unit, and every other cell takes the unit that most of its
# neighbours have, spreading out from the named cells. Nets wider than FANOUT_LIMIT cells (resets,
# scan enable, wide selects) are left out, as they would pull cells into the wrong unit. The
# patterns are those of the unit picture (flow/unit_image.py).

namespace eval regions {
  variable FANOUT_LIMIT 24
  variable PATTERNS {
    agent0 {^g_ingress\[0\]\.} agent1 {^g_ingress\[1\]\.} agent2 {^g_ingress\[2\]\.}
    agent3 {^g_ingress\[3\]\.} agent4 {^g_ingress\[4\]\.} agent5 {^g_ingress\[5\]\.}
    agent6 {^g_ingress\[6\]\.} agent7 {^g_ingress\[7\]\.} agent8 {^g_ingress\[8\]\.}
    agent9 {^g_ingress\[9\]\.} agent10 {^g_ingress\[10\]\.} agent11 {^g_ingress\[11\]\.}
    agent12 {^g_ingress\[12\]\.} agent13 {^g_ingress\[13\]\.} agent14 {^g_ingress\[14\]\.}
    agent15 {^g_ingress\[15\]\.}
    centre {^u_(arbiter|bus)\.|^(snp|record|config)_|^grant_valid|^u_combine\.|^(crsp|done)_}
    replay {^g_replay\[[0-9]+\]\.|^replay_level}
    link {^u_link\.|^(lnk|rx_op|completion)_|^link_(up|flushing|in_reset|op_grant_ok)|^global_grant_ok|_credit_return}
    configuration {^u_cfg\.|^age_step|^agent_mask|^link_enable}
  }
}

# Returns a dict from unit to the list of its instances. Cells that join several agents' ingress
# logic, as the bus multiplexer trees do, are also noted in the array shared.
proc regions::units {block} {
  variable FANOUT_LIMIT
  variable PATTERNS
  variable shared
  array unset shared
  set cells {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
    lappend cells $inst
  }
  set number 0
  array set unit {}
  array set index {}
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    set index($inst) $number
    foreach {label pattern} $PATTERNS {
      if {[regexp $pattern $name]} {
        set unit($number) $label
        break
      }
    }
    incr number
  }
  array set neighbours {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists index($inst)]} {
        lappend members $index($inst)
      }
    }
    if {[llength $members] > $FANOUT_LIMIT} continue
    foreach member $members {
      foreach other $members {
        if {$other != $member} {
          lappend neighbours($member) $other
        }
      }
    }
  }
  set open {}
  for {set n 0} {$n < $number} {incr n} {
    if {![info exists unit($n)]} {
      lappend open $n
    }
  }
  while {[llength $open] > 0} {
    set found {}
    foreach n $open {
      if {![info exists neighbours($n)]} continue
      array unset votes
      foreach other $neighbours($n) {
        if {[info exists unit($other)]} {
          incr votes($unit($other))
        }
      }
      set agents 0
      foreach label [array names votes agent*] {
        incr agents
      }
      if {$agents > 1} {
        set ::regions::shared([lindex $cells $n]) 1
      }
      set best ""
      set most 0
      # Ties go to the unit named first in PATTERNS, as in the unit picture.
      foreach {label pattern} $PATTERNS {
        if {[info exists votes($label)] && $votes($label) > $most} {
          set best $label
          set most $votes($label)
        }
      }
      if {$best ne ""} {
        lappend found $n $best
      }
    }
    if {[llength $found] == 0} break
    set still {}
    foreach {n label} $found {
      set unit($n) $label
    }
    foreach n $open {
      if {![info exists unit($n)]} {
        lappend still $n
      }
    }
    set open $still
  }
  set result [dict create]
  set n 0
  foreach inst $cells {
    if {[info exists unit($n)]} {
      dict lappend result $unit($n) $inst
    }
    incr n
  }
  utl::info FLW 40 "regions: [llength $cells] cells, [llength $open] without a unit"
  return $result
}

# Creates a region of boxes (in um) and a group that holds the unit's movable cells.
proc regions::create {block name boxes insts} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block ${name}_region]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  # Free area: the boxes less the SRAMs that they hold.
  set free $box_area
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {min($x1, [$macro xMax] / double($dbu)) - max($x0, [$macro xMin] / double($dbu))}]
      set dy [expr {min($y1, [$macro yMax] / double($dbu)) - max($y0, [$macro yMin] / double($dbu))}]
      if {$dx > 0 && $dy > 0} {
        set free [expr {$free - $dx * $dy}]
      }
    }
  }
  set group [odb::dbGroup_create $region ${name}_group]
  set area 0.0
  set count 0
  foreach inst $insts {
    if {[$inst isFixed]} continue
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  utl::info FLW 41 [format "region %s: %d cells of %.1f um2 in %.1f um2 free of SRAMs, %.0f%%" \
    $name $count $area $free [expr {100 * $area / $free}]]
  return [list $region $group]
}

proc regions::remove {created} {
  foreach {region group} $created {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# Seeds global placement: each agent's ingress cells start behind the middle of its eighth of its
# edge, BAND_SEED um inside the core, the cells of a region at the region's centre, and every other
# movable cell at the core's centre. Global placement then runs without its own initial placement.
proc regions::seed {block units regions band_seed} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set eighth [expr {($x1 - $x0) / 8.0}]
  set inset [expr {round($band_seed * $dbu)}]
  set points [dict create]
  for {set agent 0} {$agent < 16} {incr agent} {
    set x [expr {round($x0 + (($agent % 8) + 0.5) * $eighth)}]
    set y [expr {$agent < 8 ? $y1 - $inset : $y0 + $inset}]
    dict set points agent$agent [list $x $y]
  }
  dict for {name boxes} $regions {
    if {$boxes eq ""} continue
    set xs {}
    set ys {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      lappend xs $bx0 $bx1
      lappend ys $by0 $by1
    }
    dict set points $name [list \
      [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 * $dbu)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 * $dbu)}]]
  }
  set seeded [dict create]
  set joined 0
  dict for {label insts} $units {
    if {![dict exists $points $label]} continue
    lassign [dict get $points $label] x y
    foreach inst $insts {
      if {[$inst isFixed]} continue
      if {[string match agent* $label] && [info exists ::regions::shared($inst)] \
          && [dict exists $points centre]} {
        # A cell that joins several agents starts with the bus register, which it feeds.
        lassign [dict get $points centre] cx cy
        $inst setLocation $cx $cy
        incr joined
      } else {
        $inst setLocation $x $y
      }
      $inst setPlacementStatus PLACED
      dict set seeded $inst 1
    }
  }
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set others 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $seeded $inst] || [[$inst getMaster] isBlock]} continue
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    incr others
  }
  utl::info FLW 42 "regions: [dict size $seeded] cells seeded at their units ($joined joining several agents, at the centre), $others at the core's centre"
}
