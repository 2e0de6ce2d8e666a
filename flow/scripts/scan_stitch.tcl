# Scan chains stitched by location, each within one clock domain

# Clock source of a flop: the port reached backwards through buffers,
# inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_source [$inst findITerm CLK]] $inst
}

# Distance along the scan pins' edge and away from it, in database units
set die [$block getDieArea]
proc edge_position {flop} {
  global scan_edge die
  lassign [$flop getLocation] x y
  switch $scan_edge {
    east { return [list $y [expr {[$die xMax] - $x}]] }
    west { return [list $y [expr {$x - [$die xMin]}]] }
    north { return [list $x [expr {[$die yMax] - $y}]] }
    south { return [list $x [expr {$y - [$die yMin]}]] }
  }
}

set chain $scan_first_chain
set lane_width [expr {round(4 * $row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach {clock count} $scan_domains {
  set flops [dict get $domains $clock]

  # Groups of equal count side by side along the edge, one chain a group.
  # Each chain runs away from the edge and back through an even number of
  # lanes, so that it starts and ends beside the scan pins.
  set keyed [lmap flop $flops {list {*}[edge_position $flop] $flop}]
  set keyed [lsort -integer -index 0 $keyed]
  set size [expr {int(ceil(double([llength $keyed]) / $count))}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set low [lindex $members 0 0]
    set span [expr {max(1, [lindex $members end 0] - $low + 1)}]
    set lanes [expr {2 * max(1, round(double($span) / $lane_width / 2))}]
    set laned {}
    foreach item $members {
      lassign $item along away flop
      set lane [expr {min($lanes - 1, ($along - $low) * $lanes / $span)}]
      lappend laned [list $lane [expr {$lane % 2 ? -$away : $away}] $flop]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $laned]] {lindex $item 2}]

    # A chain must not end on the first stage of a synchronizer, which
    # would time its shift path into the crossing.
    set last [lindex $order end]
    if {[regexp $sync_first_stage [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 $last]
    }

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect

    # The constant that drove scan_out goes, with its buffers and tie cell
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver NULL
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} break
      set next NULL
      if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
      set old $next
    }
    $scan_out connect $net
    puts "scan: chain $chain on $clock, [llength $order] flops"
    incr chain
  }
}
