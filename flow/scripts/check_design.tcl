# Design checks that stop the flow

set faults {}

# Every endpoint constrained
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
if {[string trim $text] ne ""} {
  lappend faults "unconstrained or unclocked: [string trim $text]"
}

# Memories and blocks placed inside the die, on the grid, apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] not fixed"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every clock gate opens in shift, so its test enable comes from scan_en
# through buffers alone. The repair may build the scan_en tree from pairs of
# inverters, so an even number of inverters counts as a buffer.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  set source ""
  set inversions 0
  while {$net ne "NULL" && $source eq ""} {
    foreach bterm [$net getBTerms] {
      set source [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$source ne "" || $driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne "scan_en" || $inversions % 2} {
    lappend faults "clock gate [$inst getName] has its SE off scan_en"
  }
}

# Supplies reach every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply $net: $message"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "design checks failed: [llength $faults]"
}
puts "check: design checks passed"
