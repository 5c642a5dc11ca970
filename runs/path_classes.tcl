# Failing fclk endpoints by path class at one grade, for the run records: count, worst slack, and
# the cell and wire shares of each class's worst path, counted from the launch clock pin. Cell
# delays include the load of the wires, and wire delays are the RC steps between pins. Parasitics
# come from SPEF if given, else from the database's global routes, or from new ones with
# ROUTE_ADJUSTMENT set, as the flow's global route stage makes them before its repair.
# INPUT_DB, SDC_FILE, LIB_FILES, and SPEF or nothing come from the environment; run from the
# repository's top:
#   INPUT_DB=... SDC_FILE=constraints/ivh_1000_func.sdc LIB_FILES="..." openroad -exit -no_splash -threads 4 runs/path_classes.tcl
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  if {[info exists ::env(ROUTE_ADJUSTMENT)]} {
    set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
    global_route -congestion_iterations 100
  }
  estimate_parasitics -global_routing
}

set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set count [expr {[info exists ::env(SHOW)] ? $::env(SHOW) : 5}]

# CLASSES
# Ordered: the first pattern that the startpoint or endpoint matches names the class.
proc path_class {start end} {
  if {[string match prsp* $start]} { return "partial-response inputs" }
  if {[string match req* $start]} { return "request inputs" }
  if {[string match lnk_* $start] || [string match lnk_* $end] || [string match u_link.* $start] || [string match u_link.* $end]} {
    return "link"
  }
  if {[string match u_replay.* $start] && [string match *u_ram* $start]} { return "replay SRAM outputs" }
  if {[string match *u_ingress.dequeue* $start] || [string match u_bus.bus_* $end]} { return "stage B bus multiplexer" }
  if {[string match u_arbiter.* $start] && [string match u_arbiter.* $end]} { return "grant loop (stage A)" }
  if {[string match snp_* $end] || [string match crsp_* $end] || [string match req*_ready $end]} { return "outputs" }
  return "other"
}

proc pin_name {point} {
  return [get_full_name [get_property $point pin]]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
set classes [dict create]
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne "fclk"} continue
  set points [get_property $path points]
  set start [pin_name [lindex $points 0]]
  set end [pin_name [lindex $points end]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  dict lappend classes $class [list $slack $start $end $points]
}

# Cell delay is the step into an output pin, wire delay the step into an input pin.
proc shares {points} {
  set cell 0.0
  set wire 0.0
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property [get_property $point pin] direction] eq "output"} {
      set cell [expr {$cell + $step}]
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  return [list $cell $wire]
}

dict for {class entries} $classes {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] slack start end points
  lassign [shares $points] cell wire
  set total [expr {$cell + $wire}]
  puts [format "class: %-26s endpoints %5d worst %7.1f ps  cells %5.1f ps (%2.0f%%) wires %5.1f ps (%2.0f%%)" \
    $class [llength $entries] $slack $cell [expr {100 * $cell / $total}] $wire [expr {100 * $wire / $total}]]
  foreach entry [lrange $entries 0 [expr {$count - 1}]] {
    lassign $entry slack start end
    puts [format "  %7.1f  %s -> %s" $slack $start $end]
  }
}
puts "classes: [llength $paths] failing endpoints under $limit ps"
