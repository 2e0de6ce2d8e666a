# Scan flops in place of the plain ones; chains are stitched after placement

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue

  # A new instance takes over the pins by name, since the two masters differ
  # in their pin count and odb swaps masters only between equal pin lists.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Clock gate test enables: synthesis ties the SE pin of the gates that it
# infers low, so each moves to scan_en, and a tie cell left without loads goes.
set gates 0
set moved 0
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr gated
    }
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr moved
  if {$old eq "NULL" || [llength [$old getBTerms]]} continue
  set loads 0
  set driver NULL
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old
  }
}
puts "scan: $gates clock gates over $gated flops, $moved gates moved onto scan_en"
global_connect
