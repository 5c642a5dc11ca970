source flow/setup.tcl

set block [ord::get_db_block]
set design [$block getName]
set views $::env(HANDOFF_DIR)

# ROUTING
# A database without signal wires has no clock tree either. It is then timed with ideal clocks on
# the placement estimate, which only serves to try the views before the design is routed.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "views: $design has no signal wires, so clocks stay ideal and parasitics are estimated"
}
set ::clock_tree_built $routed

switch $::env(VIEW) {
  physical {
    # DEF AND ABSTRACT
    write_def $views/$design.def
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # NETLISTS
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_power.v
  }

  parasitics {
    # The kit's rules hold a single RC model, so one SPEF serves every corner.
    if {$routed} {
      define_process_corner -ext_model_index 0 typical
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      write_spef $views/$design.spef
    } else {
      estimate_parasitics -placement -spef_file $views/$design.spef
    }
  }

  constraints {
    # MODE CONSTRAINTS
    read_spef $views/$design.spef
    read_sdc $::env(SDC_FILE)
    write_sdc -no_timestamp $views/${design}_$::env(MODE).sdc
  }

  model {
    # TIMING MODEL
    read_spef $views/$design.spef
    # The SDC's driving cells are dropped, because write_timing_model counts the clock port's
    # driver into every arc and the top would then read hold too optimistically.
    proc set_driving_cell {args} {}
    read_sdc $::env(SDC_FILE)
    # The fakeregfile SRAMs have only a typical view, which every corner's session reads. The SRAM
    # arcs of each model rest on it, so at SS and FF they are estimates.
    # write_timing_model gives VDD and VSS as plain inputs. flow/model_supplies.py then makes them
    # pg pins at the corner's voltage before the model takes its name in the hand-off folder.
    set model ${design}_$::env(MODE)_[string tolower $::env(CORNER)]
    write_timing_model -library_name $model -cell_name $design $::env(MODEL_FILE)
  }

  default {
    utl::error FLW 40 "views: unknown view $::env(VIEW)"
  }
}
