# TECHNOLOGY, CELLS AND BLOCK
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_liberty $::env(BLOCK_LIB)

# TOP
read_verilog $::env(TOP_NETLIST)
link_design ivh_top

set master [[ord::get_db] findMaster ivh]
if {$master eq "NULL" || ![$master isBlock]} {
  utl::error FLW 41 "handoff-read: ivh is no block in $::env(BLOCK_LEF)"
}
if {[get_lib_cells -quiet */ivh] eq ""} {
  utl::error FLW 42 "handoff-read: no Liberty cell ivh in $::env(BLOCK_LIB)"
}

# CLOCKS AND MODE
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode eq "func"} {
  create_clock -name fclk -period 1111 [get_ports clk]
  create_clock -name lclk -period 1000 [get_ports link_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  # scan_en stays free, as in the block's shift SDC.
  set_case_analysis 1 [get_ports {test_mode rst_n link_rst_n}]
}
set_load 5 [all_outputs]

# PATHS THROUGH THE BLOCK
if {$mode eq "func"} {
  set block_clocks {fclk lclk}
  set block_inputs {req00_valid lnk_rx_op_valid}
  set block_outputs {snp_sw_valid lnk_tx_op_valid}
} else {
  set block_clocks {scan_clk}
  set block_inputs {scan_in[0]}
  set block_outputs {scan_out[0]}
}

# link_design drops a connection to a pin that the abstract lacks, and says nothing.
foreach pin [concat $block_clocks $block_inputs $block_outputs] {
  if {[get_pins -quiet u_ivh/$pin] eq ""} {
    utl::error FLW 46 "handoff-read: u_ivh/$pin not found, the abstract has no such pin"
  }
}

proc block_paths {label block_inputs block_outputs} {
  global mode corner
  foreach side {max min} name {setup hold} {
    foreach pin $block_inputs {
      set endpoint [get_pins u_ivh/$pin]
      report_checks -path_delay $side -to $endpoint -format full_clock -digits 1
      set path [find_timing_paths -path_delay $side -to $endpoint]
      if {$path eq ""} {
        utl::error FLW 43 "handoff-read: no $name check at u_ivh/$pin, the model has no arc there"
      }
      puts [format "handoff-read: top %s %s %s%s u_ivh/%s %.1f ps" $mode $corner $label $name $pin [get_property $path slack]]
    }
    foreach pin $block_outputs {
      set startpoint [get_pins u_ivh/$pin]
      report_checks -path_delay $side -through $startpoint -format full_clock -digits 1
      set path [find_timing_paths -path_delay $side -through $startpoint]
      if {$path eq ""} {
        utl::error FLW 44 "handoff-read: no $name path from u_ivh/$pin, the model has no arc there"
      }
      puts [format "handoff-read: top %s %s %s%s u_ivh/%s %.1f ps" $mode $corner $label $name $pin [get_property $path slack]]
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts [format "handoff-read: top %s %s %s%s worst %.1f ps" $mode $corner $label $name $worst]
  }
}

# The model's checks and clock-to-output arcs are taken at the block's clock pins, with its tree
# inside them, and the timer takes its clock tree paths off again. Ideal top clocks so stand for a
# top tree balanced to the block's registers.
block_paths "" $block_inputs $block_outputs

# TOP TREE BALANCED TO THE CLOCK PINS
# The same paths with the block's clock pins as ordinary sinks of the top tree: each pin takes
# the latency that the timer took off, read from the model's clock tree paths.
set handle [open $::env(BLOCK_LIB)]
set model [read $handle]
close $handle
foreach pin $block_clocks {
  set start [string first "pin(\"$pin\")" $model]
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $side]
    if {$start < 0 || ![regexp -start $start $pattern $model -> latency($side)]} {
      utl::error FLW 45 "handoff-read: no $side clock tree path at $pin in $::env(BLOCK_LIB)"
    }
  }
  set_clock_latency -min $latency(min) [get_pins u_ivh/$pin]
  set_clock_latency -max $latency(max) [get_pins u_ivh/$pin]
  puts [format "handoff-read: top %s %s u_ivh/%s tree %.1f to %.1f ps" $mode $corner $pin $latency(min) $latency(max)]
}
block_paths "pin-balanced " $block_inputs $block_outputs

puts "handoff-read: done"
