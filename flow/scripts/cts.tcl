# Clock tree of one level, with the memories on the register tree

source flow/scripts/load_views.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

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

# Each memory clock pin joins the leaf net of the nearest flop of its clock
# that no gate stands before
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  if {$port ne ""} {
    dict lappend leaves $port [list {*}[$inst getLocation] $leaf]
  }
}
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
  $iterm connect $best
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.1f [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] um away"
}
detailed_placement
check_placement -verbose

# Results
write_db $stage_dir/cts.odb
write_def $stage_dir/cts.def
