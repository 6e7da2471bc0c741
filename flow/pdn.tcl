# ------------------------------------------------------------------
# pdn.tcl    Core ring, TopMetal grid and SRAM grids
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

# cells
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground

# memories
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# Rails are drawn only along rows, so the kept corner, which has none,
# stays free of supply metal below TopMetal1.
define_pdn_grid -name core_grid -voltage_domains CORE

# The ring's two nets run side by side all round the core, and on
# TopMetal2 the kit's rule TM2.bR wants 5 um beside a line wider than
# 5 um over a run of more than 50 um. Both layers keep that spacing, so
# that the ring's corners stay square.
add_pdn_ring -grid core_grid \
  -layers       {TopMetal1 TopMetal2} \
  -widths       {12.0 12.0} \
  -spacings     {5.0 5.0} \
  -core_offsets {6.0 6.0} \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# TopMetal1 straps of each net every 30 um, so that no Metal1 rail runs
# more than 15 um to its feed. At every 60 um (run route-3) the rails'
# drop put VSS at 2.06% and VDD at 1.71% against 1.6%, worst in the
# 40 um channel between the sample block and the south row. The straps
# are 3 um wide, so that their via stacks block half as much again of
# Metal2 to Metal5 as the 4 um straps at twice the pitch did. At 2 um
# no TopVia1 fitted where they cross the memories' Metal5 straps
# (PDN-0110), which left the memories' Metal4 pins unfed (PSM-0038).
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.0  -pitch 30.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0  -pitch 60.0 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------

# The memories bring VDD!, VDDARRAY! and VSS! up as upright Metal4
# straps. Metal5 straps cross them every 20 um, so both the periphery
# (VDD!) and the array (VDDARRAY!) get several crossings of each net.
define_pdn_grid -name sram_grid -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo] -grid_over_boundary

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

# Each supply net gets one block pin, with a shape on every supply pad
# of its net, so that the chip's supplies enter where the board feeds
# them. A core supply pad's shape is its core-side rail on TopMetal2,
# which the core ring's pad connections reach; an I/O supply pad's is
# its ring rail on TopMetal2, which the ring of pads carries.
# Returns a master shape's box in die coordinates, for a placed instance.
proc placed_rect {inst box} {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set placed [$inst getBBox]
  set corners {}
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      switch [$inst getOrient] {
        R0    { lappend corners [list $x $y] }
        R90   { lappend corners [list [expr {$h - $y}] $x] }
        R180  { lappend corners [list [expr {$w - $x}] [expr {$h - $y}]] }
        R270  { lappend corners [list $y [expr {$w - $x}]] }
        MX    { lappend corners [list $x [expr {$h - $y}]] }
        MY    { lappend corners [list [expr {$w - $x}] $y] }
        MXR90 { lappend corners [list $y $x] }
        MYR90 { lappend corners [list [expr {$h - $y}] [expr {$w - $x}]] }
      }
    }
  }
  set xs [lmap corner $corners {lindex $corner 0}]
  set ys [lmap corner $corners {lindex $corner 1}]
  return [list \
    [expr {[$placed xMin] + [tcl::mathfunc::min {*}$xs]}] \
    [expr {[$placed yMin] + [tcl::mathfunc::min {*}$ys]}] \
    [expr {[$placed xMin] + [tcl::mathfunc::max {*}$xs]}] \
    [expr {[$placed yMin] + [tcl::mathfunc::max {*}$ys]}]]
}

set tech        [ord::get_db_tech]
set top_layer   [$tech findLayer TopMetal2]
set supply_pads {
  sg13g2_IOPadVdd   vdd   VDD   POWER
  sg13g2_IOPadVss   vss   VSS   GROUND
  sg13g2_IOPadIOVdd iovdd IOVDD POWER
  sg13g2_IOPadIOVss iovss IOVSS GROUND
}
foreach {master pin_name net_name use} $supply_pads {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setSigType $use
  $port setIoType INOUT
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne $net} {
      utl::error FLW 40 "[$inst getName] pin $pin_name is not on $net_name"
    }
    # the pin's largest TopMetal2 shape
    set best NULL
    set best_area 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $top_layer} {
          continue
        }
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$area > $best_area} {
          set best      $box
          set best_area $area
        }
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 41 "$master has no TopMetal2 shape on $pin_name"
    }
    set bpin [odb::dbBPin_create $port]
    odb::dbBox_create $bpin $top_layer {*}[placed_rect $inst $best]
    $bpin setPlacementStatus FIRM
    incr count
  }
  utl::info FLW 42 "$net_name: block pin on $count $master pads"
}

# ------------------------------------------------------------------
# Checks and checkpoint
# ------------------------------------------------------------------

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/4_pdn.odb
