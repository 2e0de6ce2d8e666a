# Hold at the fast corner alone, at the start of a timing ECO round and
# after it, and the round's record

source flow/scripts/eco_session.tcl

if {$::env(STEP) eq "before"} {
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_before.rpt
  save_figures before [dict create hold_wns [worst_slack min]]
}

if {$::env(STEP) eq "after"} {
  report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/hold_fast.rpt
  set hold_wns [worst_slack min]
  set before [load_figures before]
  set setup [load_figures setup]
  set hold [load_figures hold]
  set guard [load_figures guard]

  set changes [compare_state $block $start]
  set touched [dict get $changes touched]
  set share [expr {100.0 * $touched / $instances}]
  set counts {}
  foreach kind {added removed swapped resized moved} {
    set count [dict get $changes $kind]
    dict set counts $kind [expr {$kind eq "removed" ? $count : [llength $count]}]
  }
  set nets 0
  set violations 0
  foreach figures [list $setup $hold $guard] {
    incr nets [dict get $figures nets_rerouted]
    incr violations [dict get $figures route_violations]
  }

  # Round record
  set record [open $stage_dir/record.txt w]
  puts $record "level $level"
  puts $record "start $::env(START_ODB)"
  puts $record [format "period_ps %.1f" [get_property [get_clocks clk_core] period]]
  puts $record [format "setup_wns_ps %.1f %.1f (slow corner, before and after)" [dict get $setup setup_wns_before] \
    [dict get $guard setup_wns]]
  puts $record [format "setup_tns_ps %.1f %.1f (slow corner, before and after)" [dict get $setup setup_tns_before] \
    [dict get $guard setup_tns]]
  puts $record [format "hold_wns_ps %.1f %.1f (fast corner, before and after)" [dict get $before hold_wns] $hold_wns]
  puts $record "instances $instances"
  puts $record [format "touched %d (%.2f%%, at most %d)" $touched $share $budget]
  foreach {kind count} $counts {
    puts $record "$kind $count"
  }
  puts $record "setup_margin_ps [dict get $setup setup_margin]"
  puts $record "nets_rerouted $nets"
  puts $record "route_violations $violations"
  close $record

  # The round fails on negative slack at either corner or on a spent budget
  set faults {}
  if {[dict get $guard setup_wns] < 0} {
    lappend faults [format "setup %.1f ps at the slow corner" [dict get $guard setup_wns]]
  }
  if {$hold_wns < 0} {
    lappend faults [format "hold %.1f ps at the fast corner" $hold_wns]
  }
  if {$touched > $budget} {
    lappend faults "$touched instances touched, over the round's $budget"
  }
  if {[llength $faults]} {
    error "eco: [join $faults {; }]"
  }
  puts [format "eco: setup %.1f ps (slow), hold %.1f ps (fast), %d touched" [dict get $guard setup_wns] $hold_wns $touched]
}
