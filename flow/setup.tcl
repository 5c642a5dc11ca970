read_db $::env(INPUT_DB)

# LIBRARIES
# Up to the clock tree, timing and repair use the slow corner. From the tree on, the typical and
# fast corners join for hold. The SRAMs have only their typical view, read at every corner, which
# the SDC derates.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners ss tt ff
  foreach library $::env(LIB_FILES) {
    read_liberty -corner ss $library
  }
  foreach library $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner tt $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $library
  }
} else {
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}

# CELLS
# DFFHQx4 has no scan twin. The fractional-drive cells stay out of logic repair, as in synthesis.
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
# Clock wires go on M5 and above, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The repair tool puts a hold buffer at the first driver of a short path, which for an input is the
# port itself, and so delays every load of the bit. The wire from each input to its port buffer is
# held while the body runs, so that hold buffers go behind the port buffer on the branches that need
# them. In full run 10 two shift hold buffers on the port net of req09_data[1] added 219.9 ps at SS
# to a func path that then met setup by 2.2 ps. Nets in held_nets are held as well.
proc hold_behind_port_buffers {body {held_nets {}}} {
  set port_nets {}
  foreach port [all_inputs -no_clocks] {
    lappend port_nets [get_nets [get_full_name $port]]
  }
  set_dont_touch [concat $port_nets $held_nets]
  uplevel 1 $body
  unset_dont_touch [concat $port_nets $held_nets]
}
