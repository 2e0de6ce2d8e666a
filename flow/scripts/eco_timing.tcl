# One timing ECO round on a routed level, or stepping A's hold repair on it

# Every start cell keeps its place, so a round resizes and swaps cells where
# they stand and adds buffers. An instance counts as touched when it is new,
# removed, of another master or moved, and a round touches at most 3% of the
# start's instances.

source flow/scripts/load_views.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $stage_dir/reports
set output [file tail $stage_dir]
file mkdir $reports

# Slack of the start on its own extracted wires, read for each corner
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc measure {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
    setup_wns [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
    setup_tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    hold_wns [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
}

read_parasitics $::env(START_SPEF)
set before [measure]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $reports/hold_before.rpt

# Start state of every instance but fill
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# Instances that differ from the start. A swap to another threshold in place
# keeps the pin shapes, so it needs no new wires and is counted apart.
proc compare_state {block start} {
  set changes [dict create added {} swapped {} resized {} moved {}]
  set present 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      dict lappend changes added $inst
      continue
    }
    incr present
    lassign [dict get $start $name] old_master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      dict lappend changes moved $inst
    } elseif {[$master getName] ne $old_master} {
      regsub {_ASAP7_75t_[A-Z]+$} $old_master {} old_base
      regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} new_base
      dict lappend changes [expr {$old_base eq $new_base ? "swapped" : "resized"}] $inst
    }
  }
  dict set changes removed [expr {[dict size $start] - $present}]
  set touched [dict get $changes removed]
  foreach kind {added swapped resized moved} {
    incr touched [llength [dict get $changes $kind]]
  }
  dict set changes touched $touched
  return $changes
}

# Start cells keep their places. A cell that the repair moved goes back to
# its start origin, at its new size where its row is free there and else at
# its start size. A cell that grew in place into such a start place goes
# back to its start size too. New cells are legalized later.
proc overlaps {spans left right name} {
  foreach span $spans {
    lassign $span other_left other_right owner
    if {$owner ne $name && $left < $other_right && $other_left < $right} {
      return 1
    }
  }
  return 0
}

proc keep_places {block start} {
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] row]
  }

  # Start places of the moved cells
  set moved {}
  set staying {}
  set reserved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
      lappend staying $inst
      continue
    }
    lappend moved $inst
    lassign $location x y
    dict lappend reserved $y [list $x [expr {$x + [[$db findMaster $master] getWidth]}] $name]
  }

  # Cells that grew into those places, and the sites that the others take
  set taken $reserved
  set reverted {}
  foreach inst $staying {
    set name [$inst getName]
    set box [$inst getBBox]
    set y [$box yMin]
    set master [lindex [dict get $start $name] 0]
    if {[[$inst getMaster] getName] ne $master && [dict exists $reserved $y]
        && [overlaps [dict get $reserved $y] [$box xMin] [$box xMax] $name]} {
      $inst swapMaster [$db findMaster $master]
      set box [$inst getBBox]
      lappend reverted $inst
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend taken $y [list [$box xMin] [$box xMax] $name]
    }
  }

  # Moved cells back, at their new size where it fits
  foreach inst $moved {
    set name [$inst getName]
    lassign [dict get $start $name] master location orient
    lassign $location x y
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set inside 0
    foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
      if {$x >= [lindex $span 0] && $right <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {$inside && ![overlaps [dict get $taken $y] $x $right $name]} {
      dict lappend taken $y [list $x $right $name]
    } else {
      $inst swapMaster [$db findMaster $master]
      lappend reverted $inst
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  puts "eco: [llength $moved] moved cells back at their places, [llength $reverted] cells back at their start size"
  return $reverted
}

set start [instance_state $block]
set instances [dict size $start]
set budget [expr {int(floor(0.03 * $instances))}]
puts "eco: $instances instances, at most $budget touched"

# Edits on the global routes of the start
remove_fillers
global_route -start_incremental

# Slew of the test pins' nets. Case analysis keeps the repair off them,
# though their slew is still judged, so the constants are lifted for it.
unset_case_analysis [get_ports $constant_ports]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports $constant_ports]
keep_places $block $start

# Setup repair in steps of margin. The last fifth of the budget is kept for
# hold repair. A cell that found no room for its new size is left alone in
# the next try, so that the repair takes another cell of the path.
set setup_target [set setup_margin_$output]
set setup_budget [expr {int(0.8 * $budget)}]
set untouchable {}
set margin 0
while {$margin < $setup_target} {
  set margin [expr {min($margin + 5, $setup_target)}]
  for {set try 0} {$try < 3} {incr try} {
    repair_timing -setup -setup_margin $margin -sequence size,vt_swap,buffer -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_cell_moves
    set reverted [keep_places $block $start]
    if {![llength $reverted]} break
    foreach inst $reverted {
      $inst setDoNotTouch 1
    }
    lappend untouchable {*}$reverted
  }
  set touched [dict get [compare_state $block $start] touched]
  puts "eco: setup margin $margin ps, $touched touched"
  if {$touched >= $setup_budget} {
    puts "eco: setup repair stops at $margin ps, the round's budget is spent"
    break
  }
}
foreach inst $untouchable {
  $inst setDoNotTouch 0
}

# Only the ends under the margin are padded. Left to itself the repair also
# pads ends that meet it narrowly, which took 735 buffers for three ends.
# Hold buffers must not take back the setup that the repair above won: one
# on gnt_valid took the top from +39.5 to +7.6 ps.
# The top's inputs that end at its own registers keep the extra hold of the
# repair stage for flat timing, and get their own constraint back after.
if {[info exists input_hold_margin]} {
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -min [expr {-$input_hold_margin}] [get_ports $input_hold_ports]
}
set setup_floor [expr {max(0.0, min($margin, [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12))}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_floor -hold_missed_only -skip_pin_swap \
  -skip_gate_cloning
if {[info exists input_hold_margin]} {
  set_input_delay {*}$outside -min 0 [get_ports $input_hold_ports]
}
keep_places $block $start

# Legalize the new cells around the start cells, which are held in place
# and then given back their own status.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changes [compare_state $block $start]
set touched [dict get $changes touched]
set share [expr {100.0 * $touched / $instances}]
set counts {}
foreach kind {added removed swapped resized moved} {
  set count [dict get $changes $kind]
  dict set counts $kind [expr {$kind eq "removed" ? $count : [llength $count]}]
}
puts [format "eco: %d touched (%.2f%%): %s" $touched $share $counts]
if {$touched > $budget} {
  error "eco: $touched instances touched, over the round's $budget"
}

# Wires of every net whose pins were added, resized or moved, and of the
# nets of removed cells
set rerouted [dict create]
foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] 1
    }
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name [lindex [dict get $start $name] 3] {
      dict set rerouted $net_name 1
    }
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets routed again"

# Routing of the changed nets
global_route -end_incremental -guide_file $stage_dir/$output.guide -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# Fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Slack after the round, on wires extracted afresh
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/$output.spef
read_parasitics $stage_dir/$output.spef
set after [measure]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded > $reports/hold_fast.rpt
report_design_area > $reports/summary.rpt
report_cell_usage > $reports/cells.rpt
source flow/scripts/check_design.tcl

# Router violations left
set violations 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}

# Round record
set record [open $stage_dir/record.txt w]
puts $record "level $level"
puts $record "start $::env(START_ODB)"
puts $record [format "period_ps %.1f" [get_property [get_clocks clk_core] period]]
foreach {key corner} {setup_wns slow setup_tns slow hold_wns fast} {
  puts $record [format "%s_ps %.1f %.1f (%s corner, before and after)" $key [dict get $before $key] \
    [dict get $after $key] $corner]
}
puts $record "instances $instances"
puts $record [format "touched %d (%.2f%%, at most %d)" $touched $share $budget]
foreach {kind count} $counts {
  puts $record "$kind $count"
}
puts $record "setup_margin_ps $margin"
puts $record "nets_rerouted [dict size $rerouted]"
puts $record "route_violations $violations"
close $record

# Results
write_db $stage_dir/$output.odb
write_def $stage_dir/$output.def
write_verilog $stage_dir/$output.v
