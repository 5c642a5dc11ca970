# One corner only, as the sign-off times it, so that the port budgets' reference register is the
# one that the sign-off picks at SS.
unset -nocomplain ::env(TYPICAL_LIB_FILES) ::env(FAST_LIB_FILES)
source flow/setup.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc constraints/ivh_func.sdc
read_spef $::env(SPEF_FILE)

# NETS ON FUNC PATHS WITH LITTLE SETUP SLACK
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $::env(CRITICAL_SLACK)]
set nets [dict create]
set unread 0
foreach path $paths {
  if {[catch {get_property $path points} points]} {
    incr unread
    continue
  }
  foreach point $points {
    if {[catch {get_nets -quiet -of_objects [$point pin]} point_nets]} {
      incr unread
      continue
    }
    foreach net $point_nets {
      if {$net ne "NULL"} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
}
if {$unread > 0} {
  utl::error FLW 101 "$unread paths or path points of [llength $paths] func paths could not be read"
}
set channel [open $::env(CRITICAL_NETS) w]
puts $channel [join [dict keys $nets] \n]
close $channel
utl::info FLW 100 "[llength $paths] func endpoints under $::env(CRITICAL_SLACK) ps of setup slack at SS, [dict size $nets] nets on their worst paths"
