# ------------------------------------------------------------------
# repair.tcl    Electrical and setup repair after global placement
# ------------------------------------------------------------------

source flow/config.tcl
source flow/repair_lib.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_gpl.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

set block [ord::get_db_block]

# The func constraints hold the collar flops that drive the macros'
# BIST enables at 0, so repair would take their nets for constants and
# leave them unbuffered. The enables switch in bist mode, so they are
# left free here and both modes' paths are repaired together.
set bist_enables [get_pins -of_objects [get_nets -of_objects [get_pins */?_BIST_EN]] \
  -filter "direction == output"]
if {[llength $bist_enables] == 0} {
  utl::error FLW 21 "no driver found for the macros' BIST enables"
}
unset_case_analysis $bist_enables

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3

# ------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------

# The kit's Liberty sets a default fanout limit of 8, which sign-off
# checks on every net. It is not in the constraints, so it is given
# here for the repair.
set_max_fanout 8 [current_design]

repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------

# Half a nanosecond is kept in hand for the clock tree's skew and the
# routed wires, because setup repair after global routing is slow.
repair_setup -setup_margin 0.5
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ------------------------------------------------------------------
# Matched filter group
# ------------------------------------------------------------------

# The legalizer clears a region of non-members whatever its type, so repair cells inside join the group
set region [$block findRegion matched_filter]
set box    [lindex [$region getBoundaries] 0]
set group  [lindex [$region getGroups] 0]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCoreAutoPlaceable]} {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr joined
  }
}
utl::info FLW 20 "$joined repair cells join the matched filter group"

# ------------------------------------------------------------------
# Report and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/5_rsz.odb
