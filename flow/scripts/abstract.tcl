# Abstract and one timing view of the routed partition, one corner a session

set corner $::env(CORNER)
source flow/settings/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)
foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_libs $corner]] {
  read_liberty $lib
}
read_db $::env(ROUTED_ODB)

# The constraints without their drivers, which the view would otherwise
# count into every arc
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set views_sdc $::env(STAGE_DIR)/views_$corner.sdc
set file [open $views_sdc w]
puts $file $text
close $file

# Built tree and extracted wires
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)

# Clock latency that the top's tree balances to
report_clock_latency > $::env(STAGE_DIR)/latency_$corner.rpt

write_timing_model $::env(STAGE_DIR)/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(LEVEL).lef
}
