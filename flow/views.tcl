# ------------------------------------------------------------------
# views.tcl    Parasitics, timing model and abstract of one corner
# ------------------------------------------------------------------

# Each corner runs in a session of its own. With several corners loaded,
# write_timing_model gives the fast model the slow corner's
# clock-to-output delays.

source flow/config.tcl

set corner $::env(VIEW_CORNER)
if {$corner ni $view_corners} {
  utl::error FLW 60 "VIEW_CORNER must be one of $view_corners, not $corner"
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

foreach lib $liberty_files($corner) {
  read_liberty $lib
}
read_db $build_dir/10_final.odb

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's pattern rules at nominal process, with the capacitance scaled
# for the corner as sign-off scales it (the C_UNIT of its SPEF files:
# 1.12 slow, 1.00 typical, 0.88 fast) and the resistance kept
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale $rc_scale($corner)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $views_dir/${design}_$corner.spef

# The SPEF writer puts its write time into *DATE and has no option to
# leave it out; the line gets one fixed date, so that the view rebuilds
# to the same bytes from the same database.
set spef_date {*DATE "00:00:00 Monday December 21, 2026"}
exec sed -i "1,20s/^\\*DATE .*/$spef_date/" $views_dir/${design}_$corner.spef
if {[catch {exec grep -c -x -F $spef_date $views_dir/${design}_$corner.spef} dated] || $dated != 1} {
  utl::error FLW 61 "SPEF of $corner: *DATE not set to the fixed date"
}
read_spef $views_dir/${design}_$corner.spef

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# functional mode, with the tree built
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

set unsorted_model ${views_dir}_${corner}_unsorted.lib
write_timing_model -library_name ${design}_$corner $unsorted_model

# The timing groups of each pin are sorted into one order, because the
# model writer orders the arcs of a port to several clock edges by the
# addresses of the edges, which move with the working directory and the
# thread count. The sorted model is checked to keep every group and value.
if {[catch {exec tclsh flow/sort_timing_model.tcl $unsorted_model $views_dir/${design}_$corner.lib} sorted]} {
  utl::error FLW 64 "timing model of $corner not sorted: $sorted"
}
puts $sorted

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
