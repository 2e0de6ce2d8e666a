# Clock tree of one level, with the memories on the register tree

source flow/scripts/load_views.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock wires are estimated on M5, which the tree's upper levels take.
set_wire_rc -clock -layer $clock_layer

# Clock port behind a clock pin, through buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Memory clock pins come off the clock for the build. The tree builder would
# put the memories on a tree of their own and clock them well ahead of the
# flops, which costs hold buffers on every memory input.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend memory_clocks $iterm [clock_port [$iterm getNet]]
    $iterm disconnect
  }
}

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size 20

# Leaf nets of the flops that no gate stands before, by clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  if {$port ne ""} {
    dict lappend leaves $port [list {*}[$inst getLocation] $leaf]
  }
}

# Each memory clock pin takes the tree at the leaf of its nearest flop. A
# memory clock pin loads a net as much as forty flops do, and hung on that
# leaf it slowed the leaf's edges to 89 ps at the typical corner. So each
# pin gets a buffer of its own beside it, on the net that drives the leaf's
# buffer, which keeps its arrival close to the flops'.
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
set count 0
foreach {iterm port} $memory_clocks {
  set box [$iterm getBBox]
  set best NULL
  set distance inf
  foreach item [dict get $leaves $port] {
    lassign $item x y leaf
    set gap [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$gap < $distance} {
      set distance $gap
      set best $leaf
    }
  }
  set parent $best
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$count]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth] - round($macro_halo * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr count
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$parent getName]"
}
source flow/scripts/scan_order.tcl
global_connect
detailed_placement
check_placement -verbose

# Results
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
