# ------------------------------------------------------------------
# scan.tcl    Scan flop replacement
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/2_floorplan.odb

# ------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------

# This runs before the cells are joined to their supply nets, because
# scan_replace crashes on flops that have them. The chains are stitched
# in placement order after global placement.
scan_replace

# ------------------------------------------------------------------
# Report and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/3_scan.odb
