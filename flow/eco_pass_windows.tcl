# WIRES ENDING ON A ROUTER WINDOW EDGE OF ANY PASS
# Sourced by the ECO stages between their incremental global-route calls, with $block set.
# The router works in windows of 7 by 7 global-route cells, and each pass lays them from the grid's
# origin shifted by a whole number of cells (0, 2 and 5 cells in the first three passes). A wire
# that an earlier route left ending flush on a window edge over a pin stops a later route with
# DRT-1231 on that pin, since the window beyond the edge holds a sliver of the pin but not its
# chosen access point. Full run 10 stopped so in the first pass on three scan enable pins, and full
# run 22 in the third pass on the data pin of g_ingress[8].u_ingress.entry[252], whose wire ended
# at x = 17,100 nm, 30 cells from the origin. A wire ending flush on any cell edge over one of its
# pins is therefore destroyed and routed again (16 nets on full run 22's shift ECO).
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set cell_x [expr {[lindex $grid_x 1] - $origin_x}]
set cell_y [expr {[lindex $grid_y 1] - $origin_y}]
set decoder [odb::dbWireDecoder]
set flush 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire == "NULL"} continue
  $decoder begin $wire
  set ends {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint_ext] x y extension
    if {$extension == 0 && (($x - $origin_x) % $cell_x == 0 || ($y - $origin_y) % $cell_y == 0)} {
      lappend ends $x $y
    }
  }
  set on_pin {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach {x y} $ends {
      if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        set on_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $x $y"
      }
    }
  }
  if {$on_pin ne {}} {
    utl::info FLW 96 "[$net getName] ends on a window edge at $on_pin"
    odb::dbWire_destroy $wire
    incr flush
  }
}
utl::info FLW 97 "$flush more nets to route again"
