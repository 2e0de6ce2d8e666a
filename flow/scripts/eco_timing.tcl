# Editing sessions of a timing ECO round, or of stepping A's hold repair:
# setup at the slow corner, hold at the fast one, then setup at the slow
# one again where the hold repair took some back

source flow/scripts/eco_session.tcl
set step $::env(STEP)
set session_start [instance_state $block]
puts "eco: $step at the $corner corner, $instances instances at the start, at most $budget touched"

# Setup of the start on its own extracted wires
if {$step eq "setup"} {
  set before [dict create setup_wns [worst_slack max] setup_tns [total_negative_slack max]]
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/setup_before.rpt

  set routed_repair [expr {[info exists routed_repair_$output] && [set routed_repair_$output]}]
  remove_fillers
  if {!$routed_repair} {
    global_route -start_incremental
  }

  # Slew of the test pins' nets. Case analysis keeps the repair off them,
  # though their slew is still judged, so the constants are lifted for it.
  unset_case_analysis [get_ports $constant_ports]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports $constant_ports]
  keep_places $block $session_start

  # Setup repair in steps of margin. The last fifth of the budget is kept
  # for hold repair. A cell that found no room for its new size is left
  # alone in the next try, so that the repair takes another cell of the path.
  set setup_target [set setup_margin_$output]
  set setup_budget [expr {int(0.8 * $budget)}]
  set untouchable {}
  set margin 0

  # Where the level asks for it, the repair works on the routed layout
  # itself: it may move cells, routes and extracts each round and takes
  # back what does not pay. A step that would spend more than the setup
  # budget is taken back whole.
  while {$routed_repair && $margin < $setup_target} {
    set next [expr {min($margin + 5, $setup_target)}]
    begin_trial
    repair_routed_timing -rounds 2 -setup_margin $next -skip_hold -all_gains \
      -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
      -route_args [list -output_drc $reports/drc_setup.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer] \
      -repair_args {-sequence size,vt_swap,buffer -skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
    set touched [dict get [compare_state $block $start] touched]
    if {$touched > $setup_budget} {
      end_trial -undo
      puts "eco: setup repair stops at $margin ps, $next ps would touch $touched"
      break
    }
    end_trial -keep
    set margin $next
    puts "eco: setup margin $margin ps, $touched touched"
  }
  while {!$routed_repair && $margin < $setup_target} {
    set next [expr {min($margin + 5, $setup_target)}]
    begin_trial
    for {set try 0} {$try < 3} {incr try} {
      repair_timing -setup -setup_margin $next -sequence size,vt_swap,buffer -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_cell_moves
      set reverted [keep_places $block $session_start]
      if {![llength $reverted]} break
      foreach inst $reverted {
        $inst setDoNotTouch 1
      }
      lappend untouchable {*}$reverted
    }
    set touched [dict get [compare_state $block $start] touched]
    if {$touched > $setup_budget} {
      end_trial -undo
      puts "eco: setup repair stops at $margin ps, $next ps would touch $touched"
      break
    }
    end_trial -keep
    set margin $next
    puts "eco: setup margin $margin ps, $touched touched"
    if {$touched >= $setup_budget} {
      puts "eco: setup repair stops at $margin ps, the round's budget is spent"
      break
    }
  }
  foreach inst $untouchable {
    $inst setDoNotTouch 0
  }

  # The guard after the hold repair holds setup to what this step reached
  if {$routed_repair} {
    set changes [compare_state $block $session_start]
    set rerouted [dict create]
    foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set rerouted [$net getName] 1
        }
      }
    }
    filler_placement $fill_cells
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
    set violations 0
    if {[file exists $reports/drc_setup.rpt]} {
      set file [open $reports/drc_setup.rpt]
      set violations [regexp -all -line {^violation type:} [read $file]]
      close $file
    }
    puts "eco: setup: [check_wiring] wiring faults"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $steps/setup.spef
    read_spef -corner $corner $steps/setup.spef
    set routed [dict create nets_rerouted [dict size $rerouted] route_violations $violations]
  } else {
    set routed [finish_edits setup $session_start]
  }
  set reached [worst_slack max]
  save_figures setup [dict merge $routed [dict create setup_wns_before [dict get $before setup_wns] \
    setup_tns_before [dict get $before setup_tns] setup_margin $margin setup_wns $reached \
    setup_floor [expr {max(0.0, min($margin, $reached))}]]]
  write_db $steps/setup.odb
}

# Hold at the fast corner alone. Only the ends under the margin are padded:
# left to itself the repair also pads ends that meet it narrowly, which took
# 735 buffers for three ends. The top's inputs that end at its own registers
# keep the extra hold of the repair stage for flat timing, and get their own
# constraint back after.
if {$step eq "hold"} {
  remove_fillers
  global_route -start_incremental
  if {[info exists input_hold_margin]} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -min [expr {-$input_hold_margin}] [get_ports $input_hold_ports]
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_pin_swap -skip_gate_cloning
  if {[info exists input_hold_margin]} {
    set_input_delay {*}$outside -min 0 [get_ports $input_hold_ports]
  }
  keep_places $block $session_start

  set routed [finish_edits hold $session_start]
  save_figures hold [dict merge $routed [dict create hold_wns [worst_slack min]]]
  write_db $steps/hold.odb
}

# Setup at the slow corner once more. This session cannot see hold, and a
# hold buffer on a long path costs its setup (one on gnt_valid took the top
# from +39.5 to +7.6 ps), so where setup fell under what the setup step
# reached, the cells that the round added stay as they are and the others
# are sized again.
if {$step eq "guard"} {
  set floor [dict get [load_figures setup] setup_floor]
  set spef $::env(IN_SPEF)
  set routed [dict create nets_rerouted 0 route_violations 0]
  puts [format "eco: setup %.1f ps after the hold repair, %.1f ps to keep" [worst_slack max] $floor]
  if {[worst_slack max] < $floor} {
    set added [dict get [compare_state $block $start] added]
    foreach inst $added {
      $inst setDoNotTouch 1
    }
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $floor -sequence size,vt_swap -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_cell_moves
    keep_places $block $session_start
    foreach inst $added {
      $inst setDoNotTouch 0
    }
    set routed [finish_edits guard $session_start]
    set spef $steps/guard.spef
  }
  save_figures guard [dict merge $routed [dict create setup_wns [worst_slack max] \
    setup_tns [total_negative_slack max]]]

  # Slow-corner reports and the round's results
  report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/setup_slow.rpt
  report_design_area > $reports/summary.rpt
  report_cell_usage > $reports/cells.rpt
  source flow/scripts/check_design.tcl
  file copy -force $spef $stage_dir/$output.spef
  write_db $stage_dir/$output.odb
  write_def $stage_dir/$output.def
  write_verilog $stage_dir/$output.v
}
