# Partition memories, both R0 with their pins on the west edge facing the
# logic. place_macro puts the pins on the routing tracks, which the router
# needs to reach them.

set core [$block getCoreArea]

# Snap a point to the site and row grid
proc snap {value pitch} {
  expr {int(floor(double($value) / $pitch)) * $pitch}
}

# Codeword buffer on the south edge, in the middle, between the decoder's halves
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set width [[$inst getMaster] getWidth]
    set x [snap [expr {([$core xMin] + [$core xMax] - $width) / 2}] [expr {round($site_width * $dbu)}]]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu}]] -orientation R0
  }
}

# Profile memory on the north edge at the east end, next to the register pins
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_128x64"} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set row [expr {round($row_height * $dbu)}]
    set y [expr {[$core yMax] - int(ceil(double($height) / $row)) * $row}]
    set x [snap [expr {[$core xMax] - $width}] [expr {round($site_width * $dbu)}]]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation R0
  }
}
