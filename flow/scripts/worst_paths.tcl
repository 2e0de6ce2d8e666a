# Worst setup and hold paths of one routed level, or of both levels flat, at one corner

set level $::env(LEVEL)
set corner $::env(CORNER)
set sections $::env(SECTIONS)
set out $::env(OUT)
source flow/settings/kit.tcl
set_thread_count $::env(THREADS)

proc fail {text} {
  puts "paths: $text"
  exit 1
}

# Timing views of this corner only
if {$level eq "flat"} {
  foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
    if {![file readable $::env($name)]} {
      fail "missing $name $::env($name)"
    }
  }
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  foreach name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $lib_dir/$name.lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design udf_top
} else {
  foreach name {ODB SPEF} {
    if {![file readable $::env($name)]} {
      fail "missing $name $::env($name)"
    }
  }
  source flow/settings/$level.tcl
  foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_libs $corner]] {
    read_liberty $lib
  }
  read_db $::env(ODB)
}

# Constraints on the built trees. Flat, the partition's memories get the
# doubled derate of its own constraints, which the top's leave out.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_128x64}]
}

# Extracted wires, flat with the partition's once for each copy
if {$level eq "flat"} {
  read_spef $::env(TOP_SPEF)
  for {set port 0} {$port < 4} {incr port} {
    read_spef -path u_port$port $::env(PARTITION_SPEF)
  }
} else {
  read_spef $::env(SPEF)
}

# One path of a full report with input pins, fanout and capacitance. An
# output pin's line carries fanout and capacitance, so it has four figures
# and an input pin's only two. Depth counts the cells on the data path, the
# launching register or memory included.
proc read_path {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start]
      || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
      || ![regexp {^(.*?)data arrival time(.*)$} $text -> launch capture]} {
    return {}
  }
  set latency_pattern {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay}
  set launch_latency 0.0
  set capture_latency 0.0
  regexp $latency_pattern $launch -> launch_latency
  regexp $latency_pattern $capture -> capture_latency

  set data_start ""
  set start_cell ""
  set end_pin ""
  set end_cell ""
  set depth 0
  set wires 0.0
  set longest_wire 0.0
  set longest_wire_pin ""
  set fanout 0
  set fanout_pin ""
  set line_pattern {^\s*((?:-?[0-9.]+\s+)+)[\^v]\s+(\S+)\s+\((\S+)\)\s*$}
  foreach line [split $launch "\n"] {
    if {![regexp $line_pattern $line -> figures pin cell]} {
      continue
    }
    set figures [regexp -all -inline {\S+} $figures]
    set delay [lindex $figures end-1]
    if {$data_start eq ""} {
      set data_start [lindex $figures end]
      set start_cell [expr {$cell eq "in" ? "input port" : $cell}]
      continue
    }
    if {[llength $figures] >= 4 && $cell ne "out"} {
      incr depth
      if {[lindex $figures 0] > $fanout} {
        set fanout [lindex $figures 0]
        set fanout_pin $pin
      }
    } elseif {[llength $figures] == 2} {
      set wires [expr {$wires + $delay}]
      if {$delay > $longest_wire} {
        set longest_wire $delay
        set longest_wire_pin $pin
      }
    }
    set end_pin $pin
    set end_cell [expr {$cell eq "out" ? "output port" : $cell}]
  }
  if {![regexp {(-?[0-9.]+)\s+$} $launch -> arrival] || $data_start eq ""} {
    return {}
  }
  return [dict create start $start start_cell $start_cell end $end_pin end_cell $end_cell slack $slack \
    data [expr {$arrival - $data_start}] depth $depth wires $wires longest_wire $longest_wire \
    longest_wire_pin $longest_wire_pin fanout $fanout fanout_pin $fanout_pin \
    launch_latency $launch_latency capture_latency $capture_latency]
}

# What holds a setup path back. A memory or partition at either end comes
# first, then a wire or a fanout that takes a large share of the data path,
# and otherwise its depth.
proc setup_limit {path} {
  set data [dict get $path data]
  set macro {^(fake|udf_port$)}
  if {[regexp $macro [dict get $path start_cell]]} {
    return [expr {[dict get $path start_cell] eq "udf_port" ? "partition output" : "memory read"}]
  }
  if {[regexp $macro [dict get $path end_cell]]} {
    return [expr {[dict get $path end_cell] eq "udf_port" ? "partition input" : "memory setup"}]
  }
  if {[dict get $path longest_wire] > 0.2 * $data || [dict get $path wires] > 0.35 * $data} {
    return "long wire"
  }
  if {[dict get $path fanout] >= 24} {
    return "fanout"
  }
  return "logic depth"
}

# A hold path is short either because its data path is, or because the
# capture clock arrives late
proc hold_limit {path} {
  set skew [expr {[dict get $path capture_latency] - [dict get $path launch_latency]}]
  if {$skew > 0.5 * [dict get $path data]} {
    return [expr {[dict get $path start_cell] eq "input port" ? "clock insertion delay" : "clock skew"}]
  }
  return "short data path"
}

proc describe {path label limit} {
  set lines {}
  lappend lines [format "%s: slack %.1f ps, depth %d, limit %s" $label [dict get $path slack] [dict get $path depth] $limit]
  lappend lines "  from [dict get $path start] ([dict get $path start_cell])"
  lappend lines "  to   [dict get $path end] ([dict get $path end_cell])"
  lappend lines [format "  data path %.1f ps, wires %.1f ps (longest %.1f ps into %s), fanout up to %d (%s)" \
    [dict get $path data] [dict get $path wires] [dict get $path longest_wire] [dict get $path longest_wire_pin] \
    [dict get $path fanout] [dict get $path fanout_pin]]
  lappend lines [format "  clock latency %.1f ps at launch, %.1f ps at capture" \
    [dict get $path launch_latency] [dict get $path capture_latency]]
  return [join $lines "\n"]
}

# Paths of one report, worst first
proc report_paths {file arguments} {
  report_checks {*}$arguments -format full -fields {input_pins fanout cap} -digits 1 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set ranked {}
  foreach block [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end] {
    set path [read_path $block]
    if {$path ne {}} {
      lappend ranked [list [dict get $path slack] $path]
    }
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

proc cells_matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    set cells [concat $cells [get_cells -hierarchical -quiet $pattern]]
  }
  return $cells
}

# Sections
set report {}
set raw [file rootname $out]
lappend report "$level, [file tail $::env(SDC)], $corner corner"
foreach section $sections {
  switch $section {
    setup {
      set paths [report_paths $raw.setup.rpt {-path_delay max -group_path_count 3}]
      if {[llength $paths] < 3} {
        fail "$level: [llength $paths] setup paths found at $corner, not 3"
      }
      set number 0
      foreach path [lrange $paths 0 2] {
        incr number
        lappend report [describe $path "setup $number" [setup_limit $path]]
      }
    }
    hold {
      set paths [report_paths $raw.hold.rpt {-path_delay min -group_path_count 1}]
      if {[llength $paths] < 1} {
        fail "$level: no hold path found at $corner"
      }
      set path [lindex $paths 0]
      lappend report [describe $path "hold" [hold_limit $path]]
    }
    decision {
      # Burst start: the correlator's registered hits to the aligner's
      # offset select and to the codeword counter's reload and start flags
      set hits [cells_matching {u_delin.u_corr.hits* u_delin.u_corr.hit_any*}]
      if {[llength $hits] == 0} {
        fail "$level: no hit registers of the delineator"
      }
      foreach {name patterns} {
        "offset select" {u_delin.offset_select* u_delin.offset_value*}
        "counter reload" {u_delin.block_distance* u_delin.active* u_delin.first_pending*}
      } {
        set ends [cells_matching $patterns]
        if {[llength $ends] == 0} {
          fail "$level: no $name registers of the delineator"
        }
        set paths [report_paths $raw.decision.[string map {" " _} $name].rpt \
          [list -path_delay max -from $hits -to $ends -group_path_count 1]]
        if {[llength $paths] < 1} {
          fail "$level: no path from the hit registers to the $name registers"
        }
        set path [lindex $paths 0]
        lappend report [describe $path "decision to $name" [setup_limit $path]]
      }
    }
    default {
      fail "unknown section $section"
    }
  }
}

set handle [open $out w]
puts $handle [join $report "\n"]
close $handle
puts "paths: $level at $corner written to $out"
