# ------------------------------------------------------------------
# macro_edges.tcl    Rows, rails and cells clear of the macros
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $build_dir/9_route.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# cut_rows leaves three rows in the corner between sample memory 0 and
# coherent 2 inside the memory's halo, the first of them 0.92 um into
# the memory. In run route-5 that row's Metal1 rail crossed the macro's
# own Metal1 (8 LVS faults at the macro's edge, 10 M1.b and 6 M1.e) and
# a hold buffer beside the memory broke NW.b1. This stage cuts the rows
# and rails back and moves those cells out, on the routed database.
set halo      [expr {round($macro_halo * $dbu)}]
set clearance [expr {round(0.18 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

set cut_rows 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_x1 [expr {[$box xMin] - $halo}]
  set keep_x2 [expr {[$box xMax] + $halo}]
  set keep_y1 [expr {[$box yMin] - $halo}]
  set keep_y2 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $keep_x1 || [$row_box xMin] >= $keep_x2
        || [$row_box yMax] <= $keep_y1 || [$row_box yMin] >= $keep_y2} {
      continue
    }
    set name     [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] row_x row_y
    set orient   [$row getOrient]
    set spacing  [$row getSpacing]
    set row_end  [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($keep_x1 - $row_x) / $spacing}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $row_site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
    }
    set east_x [expr {$row_x + (($keep_x2 - $row_x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $row_site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
    }
    incr cut_rows
  }
}
utl::info FLW 60 "$cut_rows rows cut back to the macros' halos"

# ------------------------------------------------------------------
# Rails
# ------------------------------------------------------------------

set metal1 [$tech findLayer Metal1]
set cut_rails 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $clearance}]
  set x2 [expr {[$box xMax] + $clearance}]
  set y1 [expr {[$box yMin] - $clearance}]
  set y2 [expr {[$box yMax] + $clearance}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach rail [$swire getWires] {
        if {[$rail isVia] || [$rail getTechLayer] ne $metal1
            || [$rail xMax] <= $x1 || [$rail xMin] >= $x2
            || [$rail yMax] <= $y1 || [$rail yMin] >= $y2} {
          continue
        }
        lassign [list [$rail xMin] [$rail yMin] [$rail xMax] [$rail yMax]] rail_x1 rail_y1 rail_x2 rail_y2
        set shape [$rail getWireShapeType]
        odb::dbSBox_destroy $rail
        if {$rail_x1 < $x1} {
          odb::dbSBox_create $swire $metal1 $rail_x1 $rail_y1 $x1 $rail_y2 $shape
        }
        if {$rail_x2 > $x2} {
          odb::dbSBox_create $swire $metal1 $x2 $rail_y1 $rail_x2 $rail_y2 $shape
        }
        incr cut_rails
      }
    }
  }
}
utl::info FLW 61 "$cut_rails Metal1 rails cut back from the macros"
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

remove_fillers

set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCoreAutoPlaceable]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
        && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend moved $inst
      break
    }
  }
}
utl::info FLW 62 "[llength $moved] cells in the macros' halos: [lmap inst $moved {$inst getName}]"

# Only those cells move: every other cell is locked for legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

global_route -start_incremental
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

# ------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

detailed_route \
  -output_drc $build_dir/9_edges_drc.rpt \
  -verbose    1

set diode_cell sg13g2_antennanp
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build_dir/9_edges_antenna.rpt]
  utl::info FLW 63 "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc $build_dir/9_edges_drc.rpt \
    -verbose    1
}
check_antennas -report_file $build_dir/9_edges_antenna.rpt

report_design_area
write_db $build_dir/9_edges.odb
