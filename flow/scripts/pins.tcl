# Pin sides by interface, from the level's settings

set west {}
set north {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} $name {} bus
  set side east
  foreach {edge patterns} [list west $west_pins north $north_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        set side $edge
      }
    }
  }
  lappend $side $name
}

# A top pin that feeds a partition's edge pin takes that pin's track
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set aligned {}
foreach name $west {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    if {[$box xMin] > 0} continue

    # The pin placer keeps pins off a block's edge, so the pin is drawn
    # directly over the partition pin that it feeds.
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $pin_layer_horizontal] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    lappend aligned $name
  }
}
set west [lmap name $west {expr {$name in $aligned ? [continue] : $name}}]

# North and south pins stay over the region east of any blocks that stand
# on the west edge
set die [$block getDieArea]
set start [$die xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] == [$die xMin]} {
    set start [expr {max($start, [$box xMax])}]
  }
}
set span [format "%.3f-%.3f" [expr {double($start) / $dbu}] [expr {double([$die xMax]) / $dbu}]]
set ranges [list west * north $span east * south $span]

foreach {edge region} {west left north top east right south bottom} {
  if {[llength [set $edge]]} {
    set_io_pin_constraint -pin_names [set $edge] -region $region:[dict get $ranges $edge]
    puts "pins: [llength [set $edge]] on the $edge edge"
  }
}

# Every track of the pin layer, since the east edge of a partition carries
# about 400 pins on 44 um
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance 1 -min_distance_in_tracks
