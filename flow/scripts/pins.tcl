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

# A west pin that feeds a partition's west pin takes that pin's track, so
# that the wire through its buffer runs straight. The pin placer would
# spread the pins evenly instead.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set aligned {}
foreach name $west {
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    if {[$box xMin] != [[$inst getBBox] xMin]} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $pin_layer_horizontal] \
      [$die xMin] [$box yMin] [expr {[$die xMin] + [$box xMax] - [$box xMin]}] [$box yMax]
    $bpin setPlacementStatus FIRM
    lappend aligned $name
  }
}
set west [lmap name $west {expr {$name in $aligned ? [continue] : $name}}]

# North and south pins stay over the region east of the partitions, and
# clear of their halo. A pin on the first M7 track past a partition's edge
# can only leave along that edge, and any via down to M6 there lands within
# the wide-metal spacing (0.072 um) of the partition's M6 obstruction.
set start [$die xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "udf_port"} {
    set start [expr {max($start, [$box xMax] + round($macro_halo * $dbu))}]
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
