# Hand-off timing view of one routed level at one corner, and its abstract

set corner $::env(CORNER)
source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_libs $corner]] {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)

# Constraints without their driving cells, so that no arc carries the delay
# of a driver outside the block. Stepping B's files source stepping A's from
# their own folder, so every file of that folder is copied the same way.
set sdc_dir $::env(STAGE_DIR)/sdc_$corner
file mkdir $sdc_dir
foreach path [glob [file dirname $::env(SDC)]/*.sdc] {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  set file [open $sdc_dir/[file tail $path] w]
  puts -nonewline $file $text
  close $file
}

# Built trees and extracted wires
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Clock latency behind the block's pins
report_clock_latency > $::env(STAGE_DIR)/latency_$corner.rpt

write_timing_model $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
