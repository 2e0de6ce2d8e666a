# Chain order by clock leaf, once the tree is built

# A shift path is one flop's output straight into the next flop's scan
# input, so its hold margin is about the skew between the two flops. The
# chains were stitched by location before the tree existed, and neighbours
# on different branches missed hold by the branches' skew. Each chain now
# visits its flops leaf by leaf, with the leaves in their order along the
# chain, and keeps its first and last flop beside the scan pins.

# Leaf net of a flop: the net that reaches its clock gate, if it has one
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      return [list [[$driver findITerm CLK] getNet] gated]
    }
  }
  return [list $net direct]
}

# Flop or port whose output reaches a net, through buffers and the inverter
# pairs that repair puts in
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Successor of every flop and scan input
set successor [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "scan order: no flop or port drives [$inst getName]/SI"
  }
  if {[dict exists $successor $source]} {
    error "scan order: $source drives two scan inputs"
  }
  dict set successor $source $inst
}

proc chain_flops {chain} {
  global successor
  set order {}
  set key "scan_in\[$chain\]"
  while {[dict exists $successor $key]} {
    set flop [dict get $successor $key]
    lappend order $flop
    set key [$flop getName]
  }
  return $order
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach flop $order {
    set leaf [lindex [clock_leaf $flop] 0]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

set chain_count 0
foreach {clock count} $scan_domains {
  incr chain_count $count
}
set removed 0
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $chain_count} {incr chain} {
  set order [chain_flops $chain]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $order] < 4 || [scan_source [$scan_out getNet]] ne [[lindex $order end] getName]} {
    error "scan order: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] through flops"
  }
  set before [leaf_changes $order]

  # Within each window of the chain, the leaves in the order of their mean
  # place in it. On a leaf, the flops behind a clock gate come first, since
  # their clock arrives later and a shift from a later clock into an earlier
  # one gains hold. The window keeps the scan wires short.
  set middle {}
  set inner [lrange $order 1 end-1]
  for {set first 0} {$first < [llength $inner]} {incr first $scan_order_window} {
    set sums [dict create]
    set members [dict create]
    set index 0
    foreach flop [lrange $inner $first [expr {$first + $scan_order_window - 1}]] {
      lassign [clock_leaf $flop] leaf kind
      set key [$leaf getName]
      dict incr sums $key $index
      dict lappend members $key [list [expr {$kind eq "gated" ? 0 : 1}] $flop]
      incr index
    }
    set ranked {}
    dict for {key sum} $sums {
      set flops [lmap item [lsort -integer -index 0 [dict get $members $key]] {lindex $item 1}]
      lappend ranked [list [expr {double($sum) / [llength $flops]}] $flops]
    }
    foreach group [lsort -real -index 0 $ranked] {
      lappend middle {*}[lindex $group 1]
    }
  }
  set new_order [concat [list [lindex $order 0]] $middle [list [lindex $order end]]]

  # Each scan input onto the output net of its new predecessor
  set emptied {}
  for {set position 1} {$position < [llength $new_order]} {incr position} {
    set flop [lindex $new_order $position]
    set previous [lindex $new_order [expr {$position - 1}]]
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $net
    }
    set input [$flop findITerm SI]
    set old [$input getNet]
    if {$old ne $net} {
      $input disconnect
      $input connect $net
      lappend emptied $old
    }
  }

  # Buffers and inverters left with no load, back to the flop that drove them
  foreach net $emptied {
    while {[llength [$net getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $next
    }
  }

  # The chain as now wired
  dict set successor "scan_in\[$chain\]" [lindex $new_order 0]
  for {set position 1} {$position < [llength $new_order]} {incr position} {
    dict set successor [[lindex $new_order [expr {$position - 1}]] getName] [lindex $new_order $position]
  }
  set wired [chain_flops $chain]
  if {$wired ne $new_order || [scan_source [$scan_out getNet]] ne [[lindex $new_order end] getName]} {
    error "scan order: chain $chain is not wired in its new order"
  }
  puts "scan order: chain $chain, [llength $new_order] flops, leaf changes $before -> [leaf_changes $new_order]"
}
puts "scan order: $removed buffers removed"
