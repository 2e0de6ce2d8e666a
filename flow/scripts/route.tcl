# Global and detailed routing of one level, then fill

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
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -guide_file $stage_dir/route.guide -congestion_report_file $reports/congestion.rpt -verbose

# Detailed route. A memory's M4 signal pins are 24 nm squares, some in line
# with its supply strips 24 nm away, and a via whose M4 pad overhangs such
# a pin shorts the strip. Vias up to M4 therefore stay inside their pins.
# The codeword buffer's M4 obstruction starts 0.1 um in from its pin edge,
# and a V4 from an M5 track there lands in that gap with its pad on a
# strip, so the gap is kept free of V4.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] \
    [$box xMin] [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]
}
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -via_in_pin_top_layer M4 -verbose 1

# Fill
filler_placement $fill_cells
check_placement -verbose

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/hold_fast.rpt
report_clock_skew -setup -corner slow > $reports/skew.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_wns -digits 1 >> $reports/summary.rpt
report_tns -digits 1 >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_cell_usage > $reports/cells.rpt
source flow/scripts/check_design.tcl

# Results
write_db $stage_dir/route.odb
write_def $stage_dir/route.def
write_verilog $stage_dir/route.v
