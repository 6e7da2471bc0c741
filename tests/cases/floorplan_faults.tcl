# ------------------------------------------------------------------
# floorplan_faults.tcl    Placed design with four floorplan faults
# ------------------------------------------------------------------

# Writes build/burnet_acq/floorplan_faults.odb from the placed design,
# for scripts/check_floorplan.tcl to reject:
#   FLOORPLAN_DB=build/burnet_acq/floorplan_faults.odb \
#     openroad -exit scripts/check_floorplan.tcl

source flow/config.tcl
read_db $build_dir/5_dpl.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# sample memory 0 mirrored in place, like the lower block
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sample_master
      && [regexp {\D0\D} [string map {\\ {}} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    break
  }
}

# one standard cell in the middle of the kept corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    $inst setLocation \
      [expr {[$core xMax] - round(150 * $dbu)}] \
      [expr {[$core yMin] + round(150 * $dbu)}]
    break
  }
}

# a Metal2 wire in the kept corner and a signal wire on TopMetal1
set tech    [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
set corner_y [expr {[$core yMin] + round(100 * $dbu)}]
foreach {net layer x1 y1 x2 y2} [list \
  [$block findNet scan_en] Metal2 \
    [expr {[$core xMax] - round(200 * $dbu)}] $corner_y \
    [expr {[$core xMax] - round(150 * $dbu)}] $corner_y \
  [$block findNet test_mode] TopMetal1 \
    [expr {[$core xMin] + round(500 * $dbu)}] [expr {[$core yMin] + round(500 * $dbu)}] \
    [expr {[$core xMin] + round(500 * $dbu)}] [expr {[$core yMin] + round(550 * $dbu)}]] {
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

write_db $build_dir/floorplan_faults.odb
