# ------------------------------------------------------------------
# route.tcl    Global route, antenna repair and detailed route
# ------------------------------------------------------------------

source flow/config.tcl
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

set_wire_rc -signal -layer $wire_rc_layer
set_wire_rc -clock  -layer $clock_rc_layer
set_dont_use $dont_use_cells

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Metal2 and Metal3 keep back more capacity than the upper layers,
# because the detailed router slows down on crowded lower layers. With
# 0.30 on Metal3 and 0.10 on Metal5 the repaired placement overflowed by
# one track in 13 cells of the channel between the sample memories,
# whose read buses run east-west on those two layers.
set_routing_layers -signal $signal_layers -clock $signal_layers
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
# Antennas
# ------------------------------------------------------------------

set diode_cell sg13g2_antennanp

repair_antennas $diode_cell -iterations 5 -ratio_margin 10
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

check_antennas -report_file $build_dir/9_route_antenna.rpt

# ------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/9_route.odb
