# ------------------------------------------------------------------
# route.tcl    Global route, antenna repair and detailed route
# ------------------------------------------------------------------

source flow/config.tcl
source flow/repair_lib.tcl
source flow/pad_nets.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

set_flow_rc
set_dont_use $dont_use_cells
keep_pad_nets

# ------------------------------------------------------------------
# Diodes at the memories' edges
# ------------------------------------------------------------------

source flow/macro_diodes.tcl
macro_diodes sg13g2_antennanp $macro_halo
global_connect
legalize
check_placement -verbose

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Metal2 and Metal3 keep back more capacity than the upper layers,
# because the detailed router slows down on crowded lower layers. With
# 0.30 on Metal3 and 0.10 on Metal5 the repaired placement overflowed by
# one track in 13 cells of the channel between the sample memories,
# whose read buses run east-west on those two layers.

# Clock nets keep to Metal4 and Metal5, whose resistance is less than
# half of Metal3's. In route-10 they ran 155 of their 189 mm on Metal2
# and Metal3, and the free tree's long west branches arrived late.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

global_route \
  -congestion_iterations    50 \
  -congestion_report_file   $build_dir/8_grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------

# Placement repair sizes nets for estimated wires. Routed wires detour,
# so slew, capacitance and setup are repaired again on the global
# route's parasitics, and each round's moved cells are routed again
# incrementally. Hold is repaired last, with the shift paths timed.
time_scan_paths
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -format end

repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# The timing round's moves reroute some nets, which can break slew or
# capacitance again where they no longer fit their old tracks (run
# route-3 ended with 77 pins over the slew limit at sign-off). Those
# are repaired once more on the last incremental route.
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
utl::info FLW 51 "after the timing round: $slew_misses slew and $cap_misses capacitance misses"
if {$slew_misses + $cap_misses > 0} {
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $build_dir/8_grt_congestion_final.rpt
  estimate_parasitics -global_routing
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# A margin of 30% over the ratio leaves room for the detours of the
# detailed route; route-1, repaired with 10%, kept 52 nets over.
set diode_cell sg13g2_antennanp

repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_antennas

# ------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------

# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside
# some neighbours.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/8_grt.odb

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
  -output_drc $build_dir/9_route_drc.rpt \
  -verbose    1

# Nets still over the ratio after the detailed route get diodes, and
# the router mends their wiring, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/9_route_antenna.rpt]
  utl::info FLW 50 "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $build_dir/9_route_drc.rpt \
    -verbose    1
}
check_antennas -report_file $build_dir/9_route_antenna.rpt

# ------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/9_route.odb
