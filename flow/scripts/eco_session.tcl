# Head of each session of a timing ECO round, or of stepping A's hold
# repair: one corner's views, the layout of the step before and its
# extracted wires

# Every start cell keeps its place, so a round resizes and swaps cells where
# they stand and adds buffers. An instance counts as touched when it is new,
# removed, of another master or moved, and a round touches at most 3% of the
# start's instances. Each session counts against the start's state, which
# the first one writes.

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Timing views of one corner. The kit's fast library has arcs on XOR2,
# XNOR2 and HA cells that the slow one lacks, and a session that reads both
# times the fast corner on the slow library's arcs.
set corner $::env(CORNER)
define_corners $corner
foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_libs $corner]] {
  read_liberty -corner $corner $lib
}

# Layout, constraints and extracted wires of the step before
read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_spef -corner $corner $::env(IN_SPEF)
set block [ord::get_db_block]
set reports $stage_dir/reports
set steps $stage_dir/steps
set output [file tail $stage_dir]
file mkdir $reports $steps

# Figures that a session hands on to the next, one dict a file
proc save_figures {name figures} {
  set file [open $::steps/$name.txt w]
  puts $file $figures
  close $file
}

proc load_figures {name} {
  set file [open $::steps/$name.txt]
  set figures [string trim [read $file]]
  close $file
  return $figures
}

# Worst slack and total negative slack at the session's corner, in ps
proc worst_slack {check} {
  expr {[sta::worst_slack_scene [sta::find_scene $::corner] $check] * 1e12}
}

proc total_negative_slack {check} {
  expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $::corner] $check] * 1e12}
}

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
    } elseif {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      lappend reverted $inst
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  puts "eco: [llength $moved] moved cells back at their places, [llength $reverted] cells back at their start size"
  return $reverted
}


# Where a new cell belongs: where the repair put it, unless that is over
# 15 um from the middle of the pins on its nets. The hold repair once put a
# buffer 33 um from both its driver and its register, which cost 72 ps of
# setup on that path. Nearer places are left alone, since moving every
# buffer over 5 um from that middle moved a thousand cells around them.
proc net_anchor {inst} {
  set limit [expr {15.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set location [$inst getLocation]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set box [$other getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return $location
  }
  set middle_x [expr {round($sum_x / $count)}]
  set middle_y [expr {round($sum_y / $count)}]
  lassign $location x y
  if {abs($middle_x - $x) + abs($middle_y - $y) <= $limit} {
    return $location
  }
  return [list $middle_x $middle_y]
}


# Legalize, count against the round's budget, route the changed nets again,
# fill and extract. The cells that the session started with are held in
# place while the new ones are legalized, and given back their status
# after. Only the nets that this session changed lose their wires.
proc finish_edits {name session_start} {
  global block start budget corner steps reports platform fill_cells min_routing_layer max_routing_layer
  set held {}
  set wanted {}
  foreach inst [$block getInsts] {
    if {![dict exists $session_start [$inst getName]]} {
      lappend wanted $inst [net_anchor $inst]
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Where the rows around a new cell are full, the legalizer leaves it over
  # a start cell or takes it far from its net (a hold buffer 42 um away cost
  # the top 190 ps of setup). The new cells then go back to where the repair
  # put them, and the cells in the 3 um squares around a new or moved cell
  # may move too and count as touched. Freeing every cell moved 1,300 of
  # them in the top's hold stage and took its short scan paths from 10 ps of
  # hold to 0.1 ps.
  set limit [expr {5.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set far 0
  foreach {inst location} $wanted {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $limit} {
      incr far
    }
  }
  set overlaps [catch {check_placement}]
  if {$overlaps || $far > 0} {
    puts "eco: $name: placement check [expr {$overlaps ? {failed} : {passed}}], $far new cells over 5 um away, legalized again with the start cells near them free"

    # The squares start at 3 um around every new or moved cell. Where a new
    # cell still lands over 5 um away (a hold buffer 33 um from its register
    # cost the top 72 ps of setup), it is legalized again with only its own
    # squares free, 6 and then 12 um wide, and the other cells held.
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set window_um 3.0
    set targets $wanted
    set bins [dict create]
    while {1} {
      set window [expr {$window_um * $micron}]
      set bins [dict create $window [dict create]]
      foreach {inst location} $targets {
        $inst setLocation {*}$location
        lassign $location x y
        dict set bins $window [expr {int($x / $window)}],[expr {int($y / $window)}] 1
      }
      if {$window_um == 3.0} {
        foreach inst [$block getInsts] {
          set instance_name [$inst getName]
          if {![dict exists $session_start $instance_name]} continue
          set location [$inst getLocation]
          if {$location ne [lindex [dict get $session_start $instance_name] 1]} {
            lassign $location x y
            dict set bins $window [expr {int($x / $window)}],[expr {int($y / $window)}] 1
          }
        }
      }
      set held {}
      foreach inst [$block getInsts] {
        if {![dict exists $session_start [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set near 0
        dict for {size marked} $bins {
          set column [expr {int($x / $size)}]
          set row [expr {int($y / $size)}]
          foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
              if {[dict exists $marked [expr {$column + $dx}],[expr {$row + $dy}]]} {
                set near 1
              }
            }
          }
        }
        if {!$near} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }

      set still {}
      foreach {inst location} $targets {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) > $limit} {
          lappend still $inst $location
        }
      }
      if {![llength $still] || $window_um >= 12.0} {
        if {[llength $still]} {
          puts "eco: $name: [expr {[llength $still] / 2}] new cells still over 5 um away"
        }
        break
      }
      set window_um [expr {2 * $window_um}]
      set targets $still
      puts "eco: $name: [expr {[llength $still] / 2}] new cells still over 5 um away, legalized again with $window_um um squares around them"
    }
  }
  check_placement -verbose

  set touched [dict get [compare_state $block $start] touched]
  puts [format "eco: %s: %d touched in the round so far" $name $touched]
  if {$touched > $budget} {
    error "eco: $touched instances touched, over the round's $budget"
  }

  # Wires of every net whose pins were added, resized or moved in this
  # session, and of the nets of the cells that it removed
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
  foreach instance [dict keys $session_start] {
    if {[$block findInst $instance] eq "NULL"} {
      foreach net_name [lindex [dict get $session_start $instance] 3] {
        dict set rerouted $net_name 1
      }
    }
  }
  foreach net_name [dict keys $rerouted] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $name: [dict size $rerouted] nets routed again"

  # Routing of the changed nets
  global_route -end_incremental -guide_file $steps/$name.guide -congestion_report_file $reports/congestion_$name.rpt
  detailed_route -output_drc $reports/drc_$name.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

  # Fill and supplies
  filler_placement $fill_cells
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose

  # Router violations left
  set violations 0
  if {[file exists $reports/drc_$name.rpt]} {
    set file [open $reports/drc_$name.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }

  # Wires extracted afresh, for this session's figures and the next session
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $steps/$name.spef
  read_spef -corner $corner $steps/$name.spef
  return [dict create nets_rerouted [dict size $rerouted] route_violations $violations]
}

# State of the start and the round's budget. The round's first session,
# which reads the start itself, writes the state.
if {$::env(STEP) eq "before"} {
  save_figures start [instance_state $block]
}
set start [load_figures start]
set instances [dict size $start]
set budget [expr {int(floor(0.03 * $instances))}]
