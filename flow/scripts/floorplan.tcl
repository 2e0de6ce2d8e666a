# Floorplan, macros, taps, power grid, pins and scan flops of one level

source flow/scripts/load_views.tcl

# Layouts
read_lef -tech $tech_lef
foreach lef $cell_lefs {
  read_lef -library $lef
}
foreach lef $macro_lefs {
  read_lef -library $lef
}

# Netlist
read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# Cell area once the flops carry scan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts "floorplan: cells [format %.1f $cell_area] um2 with scan, macros [format %.1f $macro_area] um2"

# Outline
source flow/scripts/$level.outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

# Macros
source flow/scripts/$level.macros.tcl

# The memories' pins are short M4 stubs on their west edge, one above the
# other. Where an M5 track runs through that column, the router drops vias
# onto neighbouring pins, which then short on M5. So each memory moves by
# under half a track until its pins lie between two M5 tracks.
set columns [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set origin [lindex $columns 0]
set pitch [expr {[lindex $columns 1] - $origin}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$pin eq "" && [[$box getTechLayer] getName] eq "M4"} {
          set pin $box
        }
      }
    }
  }
  if {$pin eq ""} continue
  lassign [$inst getLocation] x y
  set left [expr {$x + [$pin xMin]}]
  set target [expr {($pitch - ([$pin xMax] - [$pin xMin])) / 2}]
  set shift [expr {($target - ($left - $origin) % $pitch + $pitch / 2) % $pitch - $pitch / 2}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}

# Taps; rows are cut around each macro, which keeps the halo free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/scripts/$level.pdn.tcl

# Pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source flow/scripts/pins.tcl

# Scan flops
source flow/scripts/scan_swap.tcl

# Results
report_design_area
write_db $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
write_verilog $stage_dir/floorplan.v
