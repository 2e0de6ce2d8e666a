# Global route of one level, repair on its routes and antenna repair

source flow/scripts/load_views.tcl
read_db $::env(REPAIRED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion_first.rpt -verbose

# Hold buffers on paths that now miss setup come out before the repair.
# Repair on the placement estimate put them in, and with the clock wires on
# their real layers some memory inputs kept 80 ps of hold slack and missed
# setup by up to 17 ps. Hold is then repaired again below.
estimate_parasitics -global_routing
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[^/]*)/[^/]+$} $pin -> name] && $name ni $hold_buffers} {
      lappend hold_buffers $name
    }
  }
}
puts "global route: [llength $hold_buffers] hold buffers taken off failing setup paths"
if {[llength $hold_buffers]} {
  remove_buffers {*}$hold_buffers
}

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# Hold repair can slow paths that the setup repair had just met, and
# detailed routing then takes some 15 ps more from the long wires into the
# store memories. Setup is repaired once more with that margin, and hold
# after it.
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -guide_file $stage_dir/global_route.guide -congestion_report_file $reports/congestion.rpt -verbose

# Antennas, with bridges alone since the kit has no diode cell
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  global_route -guide_file $stage_dir/global_route.guide -verbose
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "global route: $antennas antenna violations"

# Reports on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/hold_fast.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cells.rpt
source flow/scripts/check_design.tcl

# Results
write_db $stage_dir/global_route.odb
write_def $stage_dir/global_route.def
