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
set fclk_periods {func 1111 1000_func 1000}
if {[dict exists $fclk_periods $mode]} {
  create_clock -name fclk -period [dict get $fclk_periods $mode] [get_ports clk]
  create_clock -name lclk -period 1000 [get_ports link_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  # scan_en stays free, as in the block's shift SDC.
  set_case_analysis 1 [get_ports {test_mode rst_n link_rst_n}]
}
set_load 5 [all_outputs]

# AGENT REGISTER IN CAPTURE
# The register that launches prsp00_valid takes scan_clk at the published mean arrival at the
# block's registers, counted from the block's clock pin, less CAPTURE_EARLY. The block counts its
# 60 ps minimum from that mean.
set capture_inputs {}
if {[info exists ::env(CAPTURE_REFERENCE)]} {
  set capture_inputs {prsp00_valid}
  source constraints/agents.sdc
  set capture_reference $::env(CAPTURE_REFERENCE)
  set capture_arrival [expr {$capture_reference - $::env(CAPTURE_EARLY)}]
  set_clock_latency $capture_arrival [get_pins u_prsp_valid_q/CLK]
}

# PATHS THROUGH THE BLOCK
if {[dict exists $fclk_periods $mode]} {
  set block_clocks {fclk lclk}
  set block_inputs {req00_valid lnk_rx_op_valid}
  set block_outputs {snp_sw_valid lnk_tx_op_valid}
} else {
  set block_clocks {scan_clk}
  set block_inputs {scan_in[0]}
  set block_outputs {scan_out[0]}
}

# link_design drops a connection to a pin that the abstract lacks, and says nothing.
foreach pin [concat $block_clocks $block_inputs $block_outputs $capture_inputs] {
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

# CAPTURE HOLD AT THE AGENT INPUT
# Timed with the block's tree restored at its clock pin, so that the agent register and the
# block's registers sit where the top would put them.
if {[info exists capture_reference]} {
  set launch [get_pins u_prsp_valid_q/CLK]
  set endpoint [get_pins u_ivh/prsp00_valid]
  report_checks -path_delay min -from $launch -to $endpoint -format full_clock -digits 1
  set path [find_timing_paths -path_delay min -from $launch -to $endpoint]
  if {$path eq ""} {
    utl::error FLW 47 "handoff-read: no hold check from u_prsp_valid_q to u_ivh/prsp00_valid"
  }
  set slack [get_property $path slack]
  set earliest [expr {min([get_property $endpoint arrival_min_rise], [get_property $endpoint arrival_min_fall])}]
  set behind [expr {$earliest - $capture_reference}]
  puts [format "handoff-read: top %s %s capture u_prsp_valid_q clocked at %.1f ps, u_ivh/prsp00_valid changes %.1f ps after the mean %.1f ps, minimum %d ps" \
    $mode $corner $capture_arrival $behind $capture_reference $agent_input_min]
  puts [format "handoff-read: top %s %s capture hold u_ivh/prsp00_valid %.1f ps" $mode $corner $slack]
  if {$behind < $agent_input_min || $slack < 0} {
    utl::error FLW 48 [format "handoff-read: capture at u_ivh/prsp00_valid fails, %.1f ps after the mean scan_clk arrival and hold slack %.1f ps" \
      $behind $slack]
  }
}

puts "handoff-read: done"
