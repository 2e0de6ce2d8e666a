# Partition outline: rows from the die's outline, width from the target utilization

source $::env(OUTLINE)
set core_height [expr {$core_rows * $row_height}]

# Taps add two end caps and one cell every tap_distance to each row.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_width [expr {($cell_area + $macro_area) / $target_utilization / $core_height}]
set taps [expr {$core_rows * (2 + ceil($core_width / $tap_distance))}]
set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization / $core_height}]

# Die edges on the 0.216 um grid of four sites
set grid 0.216
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $grid) * $grid}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"
