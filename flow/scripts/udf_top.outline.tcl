# Top outline: the partition stack sets the height, the top region the width

set partition [[ord::get_db] findMaster udf_port]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
# Partitions sit one pitch apart, a whole number of rows, so that the rows
# of the channels line up with the die's
set stack_pitch [expr {round(($partition_height + $channel) / $row_height) * $row_height}]
set stack_height [expr {3 * $stack_pitch + $partition_height}]

# Die height on whole rows; width from the aspect ratio, or wider where the
# top's own cells need it at the target utilization
set die_height [expr {ceil($stack_height / $row_height) * $row_height}]
set top_area [expr {$cell_area + $macro_area - 4 * $partition_width * $partition_height}]
set region_width [expr {$top_area / $target_utilization / ($die_height - 2 * $core_margin)}]
set die_width [expr {max($aspect_ratio * $die_height, $partition_width + $channel + $region_width)}]
set grid 0.216
set die_width [expr {ceil($die_width / $grid) * $grid}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_width / $die_height}]]"
puts "floorplan: top region [format %.1f [expr {$die_width - $partition_width - $channel}]] um wide, needs [format %.1f $region_width]"

set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
