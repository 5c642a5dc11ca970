source flow/setup.tcl

# The same SDC serves after the clock tree, with propagated clocks and reference pins.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Every endpoint must be constrained in both modes.
# check_setup returns 1 when it finds nothing.
set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
if {!$clean} {
  utl::error FLW 30 "check_setup found unconstrained or unclocked endpoints in $::env(MODE)"
}
puts "constraints: $::env(MODE) clean"
