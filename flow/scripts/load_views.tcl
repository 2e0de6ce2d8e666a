# Settings and timing views of one level

set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
source flow/settings/kit.tcl
source flow/settings/$level.tcl
set_thread_count $::env(THREADS)

# Timing views of the slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [dict get $corner_libs $corner] [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
