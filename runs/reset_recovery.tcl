# Recovery of the link reset's fclk synchronizer, whose clear pins come from the lclk side's
# reset, a crossing bounded by the func SDC's max delay. Reported at one corner on the final
# database and its hand-off SPEF, under the func SDC with propagated clocks and its derates.
# INPUT_DB, SPEF and LIB_FILES come from the environment; run from the repository's top by
# make reset-recovery.
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/ivh_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
sta::set_recovery_removal_checks_enabled 1
set pins [get_pins {u_link.u_fclk_lclk_reset.stage*_n*/RESETN}]
if {[llength $pins] != 2} {
  puts "reset-recovery: [llength $pins] clear pins found on u_link.u_fclk_lclk_reset, 2 expected"
  exit 1
}
report_checks -through $pins -path_delay max -group_path_count 4 -format end
report_checks -through [lindex $pins 0] -path_delay max -fields {fanout}
