# ------------------------------------------------------------------
# views_sdc.tcl    Constraints of one mode as sign-off reads them
# ------------------------------------------------------------------

# A session holds the constraints of one mode only, because read_sdc
# adds to what an earlier file set and nothing clears it.

source flow/config.tcl

set mode $::env(VIEW_MODE)
if {$mode ni $modes} {
  utl::error FLW 61 "VIEW_MODE must be one of $modes, not $mode"
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

foreach lib $liberty_files(slow) {
  read_liberty $lib
}
read_db $build_dir/10_final.odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
