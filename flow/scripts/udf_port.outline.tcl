# Partition outline, frozen, and the utilization that it gives this netlist

set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Taps add two end caps and one cell every tap_distance to each row.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set taps [expr {$core_rows * (2 + ceil($core_width / $tap_distance))}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, utilization [format %.3f $utilization]"

# A netlist that no longer fits the outline near its target stops here.
if {abs($utilization - $target_utilization) > 0.02} {
  error "utilization [format %.3f $utilization] is more than 2 points from $target_utilization"
}
