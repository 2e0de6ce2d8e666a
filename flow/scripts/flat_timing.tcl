# Flat timing of the routed top with its four partitions, one mode and one
# corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set stage_dir $::env(STAGE_DIR)
source flow/settings/kit.tcl
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    puts "flat: missing $name $::env($name)"
    exit 1
  }
}

# Cells and every memory of both levels at this corner alone, no partition
# view. The kit's fast library has arcs on XOR2, XNOR2 and HA cells that the
# slow one lacks, and a session that reads both times the fast corner on the
# slow library's arcs.
set memory_libs {}
foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
  lappend memory_libs $lib_dir/$name.lib
}
define_corners $corner
foreach lib [concat [dict get $corner_libs $corner] $memory_libs] {
  read_liberty -corner $corner $lib
}

# Both netlists; the partition's module takes the place of its view
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design udf_top

# The top's constraints on the built trees, stepping B's where the caller
# names them. The partition's memories get the
# doubled derate of its own constraints, which the top's leave out.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC_$mode)] ? $::env(SDC_$mode) : "flow/constraints/udf_top.$mode.sdc"}]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]

# Extracted wires, the partition's once for each copy
read_spef $::env(TOP_SPEF)
for {set port 0} {$port < 4} {incr port} {
  read_spef -path u_port$port $::env(PARTITION_SPEF)
}

# Setup and hold
foreach check {max min} {
  report_checks -path_delay $check -corner $corner -format full_clock_expanded \
    > $stage_dir/${mode}_${check}_$corner.rpt
}
set skew_check [expr {$corner eq "slow" ? "-setup" : "-hold"}]
report_clock_skew $skew_check -corner $corner > $stage_dir/${mode}_skew_$corner.rpt

# Insertion delay over the registers of both levels
report_clock_latency -scenes $corner > $stage_dir/${mode}_latency_$corner.rpt
puts "flat: $mode at $corner done"
