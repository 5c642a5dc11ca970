source flow/setup.tcl

# TAPS
# Rows end 2 um from every macro, which keeps the channels' rows 10 um or more.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 at the platform's pitch, then a coarser mesh on M7 to M9 that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
# The first M9 pair starts 0.2 um inside the core, its straps 3 um apart, so that the 6.5 um of core
# under each edge bump column holds a strap of each rail. At the stock offset the last VDD strap
# ended 2 um short of the east column, which then fed VSS alone, and the east link SRAMs dropped 3.4%.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.0 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the V6, V7 and V8 spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, 1.536 um apart. Fed only by the core's M5
# straps crossing them (0.12 um every 5.4 um), the east link SRAMs' pins sat 11 mV below the cells
# beside them, and VDD dropped 3.08% (full run 8), because the eight SRAMs draw three quarters of
# the block's power. Over each SRAM an M5 pair every 1.08 um feeds every bar at four times as many
# points, and M6 and M7 pairs at half the core's pitch carry the current up to the M8 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2 2 2 2} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# BUMPS
# Feed points are modelled on a 25 um checkerboard of bump sites centred on the die, VDD and VSS
# alternating, so each rail's bumps are 50 um apart along a row. Every bump is a 16 um pad, and its
# feed points are the M9 straps of its rail under the pad. The chip's bump array runs on past the
# block, so a site whose pad overlaps the die edge also feeds it, through the part inside the die.
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch [expr {25 * $dbu}]
set pad_half [expr {8 * $dbu}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set columns [expr {int(([$die dx] / 2 + $pad_half - 1) / $bump_pitch)}]
set rows [expr {int(([$die dy] / 2 + $pad_half - 1) / $bump_pitch)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set feeds 0
  for {set column -$columns} {$column <= $columns} {incr column} {
    for {set row -$rows} {$row <= $rows} {incr row} {
      set rail [expr {(($column + $row) % 2 == 0) ? "VDD" : "VSS"}]
      if {$rail ne $net_name} continue
      set x [expr {$centre_x + $column * $bump_pitch}]
      set y [expr {$centre_y + $row * $bump_pitch}]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $m9} continue
          set x0 [expr {max([$box xMin], $x - $pad_half)}]
          set y0 [expr {max([$box yMin], $y - $pad_half)}]
          set x1 [expr {min([$box xMax], $x + $pad_half)}]
          set y1 [expr {min([$box yMax], $y + $pad_half)}]
          if {$x1 <= $x0 || $y1 <= $y0} continue
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $m9 $x0 $y0 $x1 $y1
          $pin setPlacementStatus FIRM
          incr feeds
        }
      }
    }
  }
  utl::info FLW 1 "$net_name fed at $feeds points on M9"
  if {$feeds == 0} {
    utl::error FLW 2 "$net_name has no feed point"
  }
}

# SUPPLY CHECK
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      utl::warn FLW 3 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 4 "$unconnected supply pins unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUTPUT_DB)
