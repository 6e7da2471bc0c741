# ------------------------------------------------------------------
# pictures.tcl    Layout and filter density pictures
# ------------------------------------------------------------------

# The GUI stays open after an error, so every error ends the session.
if {[catch {
  source flow/config.tcl
  read_db $build_dir/5_dpl.odb

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  file delete $build_dir/5_dpl.png $build_dir/5_dpl_filter_density.png

  # placed design
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution 2.0 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $build_dir/5_dpl.png

  # matched filter density
  set box    [lindex [[$block findRegion matched_filter] getBoundaries] 0]
  set margin 100.0
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement rebuild
  save_image -resolution 1.0 -area [list \
    [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
    [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]] \
    $build_dir/5_dpl_filter_density.png

  foreach picture {5_dpl.png 5_dpl_filter_density.png} {
    if {![file exists $build_dir/$picture]} {
      error "$picture was not written"
    }
  }
} message]} {
  puts stderr "pictures: $message"
  exit 1
}
exit
