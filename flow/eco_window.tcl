# WIRES ENDING ON A ROUTER WINDOW EDGE
# Sourced by the ECO stages between their incremental global-route calls, with $block set.
# The router's first pass works in windows of 7 by 7 global-route cells from the grid's origin, in
# every route. A wire that an earlier route left ending flush on such a window edge over a long pin
# (the M2 bar of SE and SI on SDFHx1) stops the next route with DRT-1231 on that pin, since the
# window beyond the edge holds a sliver of the pin but not its chosen access point. Full run 10
# stopped so three times, on scan enable nets. Such wires are destroyed too and routed again.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set window_x [expr {7 * ([lindex $grid_x 1] - $origin_x)}]
set window_y [expr {7 * ([lindex $grid_y 1] - $origin_y)}]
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
    if {$extension == 0 && (($x - $origin_x) % $window_x == 0 || ($y - $origin_y) % $window_y == 0)} {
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
    utl::info FLW 98 "[$net getName] ends on a window edge at $on_pin"
    odb::dbWire_destroy $wire
    incr flush
  }
}
utl::info FLW 99 "$flush more nets to route again"
