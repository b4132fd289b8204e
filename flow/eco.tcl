# Post-route timing repair

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_timing.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $flow_dir/scan_input_window.tcl

# Time each mode as sign-off reads it: its own constraints alone, test ports held, on the built tree.
unset -nocomplain ::env(TEST_PORTS_FREE)
set ::clock_tree_built 1
eco_read_constraints $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack { stage } {
  puts "eco: $::env(ECO_MODE) mode, $stage"
  foreach corner $::eco_corners {
    set slacks {}
    foreach min_max {max min} {
      set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1]
      lappend slacks [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
    }
    puts [format "eco: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner {*}$slacks]
  }
  report_tns
}

# time the routed wires
eco_extract $::env(ECO_OUTPUT)_before
report_slack "routed"
if { $::env(ECO_MODE) == "shift" } {
  scan_input_report
}

# Repair on the extracted wires. The fillers go first, so that new and larger cells find room. Setup is
# repaired only where it misses the margin, since a repair that meets it still resizes cells all over
# the die and sends thousands of nets back to the router. The shift mode repairs hold alone, since its
# clocks run at 25 MHz. On sign-off's parasitics a small hold margin is enough.
remove_fillers
global_route -start_incremental

# Pull in the falling-edge link capture clock, then repair the functional mode's limits and setup.
if { $::env(ECO_MODE) == "func" } {
  source $flow_dir/link_capture_clock.tcl
  repair_design
  if { [sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN) } {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  }
}
if { [sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN) } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement

# Fill the rows again before routing what changed, so that the router sees the decap cells.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1

# time the new wires
eco_extract $::env(ECO_OUTPUT)_after
report_slack "after the ECO"
if { $::env(ECO_MODE) == "shift" } {
  scan_input_report
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
