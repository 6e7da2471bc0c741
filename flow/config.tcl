# ------------------------------------------------------------------
# config.tcl    Kit views, corners and common flow settings
# ------------------------------------------------------------------

set design        burnet_acq
set build_dir     build/$design

# BUILD_DIR points the scripts that read a final database at another
# build, such as the metal-only stepping (build/stepping).
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}

set thread_count  8

# ------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------

set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir      $kit_dir/sg13g2_stdcell
set io_dir        $kit_dir/sg13g2_io
set sram_dir      $kit_dir/sg13g2_sram

set sample_master      RM_IHPSG13_1P_256x64_c2_bm_bist
set coherent_master    RM_IHPSG13_2P_256x32_c2_bm_bist
set power_master       RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_masters       [list $sample_master $coherent_master $power_master]

set lef_files [list \
  $cell_dir/lef/sg13g2_tech.lef \
  $cell_dir/lef/sg13g2_stdcell.lef \
  $io_dir/lef/sg13g2_io.lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

set corners {slow fast}

set liberty_files(slow) [list \
  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty_files(fast) [list \
  $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
  lappend liberty_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend liberty_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# The hand-off views add the typical corner, which the flow never times.
set view_corners {slow typ fast}

set liberty_files(typ) [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend liberty_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

set sdc_files     [list constraints/func.sdc]

# The flow closes the 150 MHz grade at 6.6666 ns unless CORE_PERIOD is
# set. Sign-off judges the same layout at 7.1428 ns as the product.
if {![info exists ::env(CORE_PERIOD)]} {
  set ::env(CORE_PERIOD) 6.6666
}
set modes         {func bist shift}

# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

set site              CoreSite
set row_height        3.78
set io_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                       sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set io_corner         sg13g2_Corner
set dont_use_cells    {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set signal_layers     Metal2-Metal5
set clock_layers      Metal4-Metal5
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42
set wire_rc_layer     Metal3
set clock_rc_layer    Metal4

# Wire resistance (kilo-ohm per um) and capacitance (pF per um) for the
# estimates of placement and global routing. The technology LEF gives
# only plate and fringe capacitance to the substrate, about half of
# what extraction with the kit's RC rules finds for a wire between
# neighbours, and leaves out the vias. Run route-1 read -0.79 ns of
# setup at global route with the LEF's figures and -8.90 ns at sign-off
# from extraction, with slews up to 9.6 ns on nets that repair had
# sized for the LEF's wires. These figures are correlated with
# extraction by the kit's rules; each run's record compares the flow's
# last slack with sign-off's.
array set layer_rc {
  Metal1 {8.54576e-03 1.0e-10}
  Metal2 {2.53519e-03 1.69121e-04}
  Metal3 {1.54329e-03 1.82832e-04}
  Metal4 {6.31424e-04 1.66454e-04}
  Metal5 {6.84051e-04 8.57431e-05}
}
array set via_rc {
  Via1 2.0e-3
  Via2 2.0e-3
  Via3 2.0e-3
  Via4 2.0e-3
  TopVia1 0.4e-3
  TopVia2 0.22e-3
}

# Sign-off scales the extracted capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one (the C_UNIT of its SPEF files) and keeps
# the resistance. The estimates here, and the ECO stages' extraction,
# scale resistance as well, which reads setup at the slow corner about
# 0.13 ns worse than sign-off (route-12) and is kept as margin. The
# typical corner keeps the nominal extraction.
array set rc_scale {
  slow 1.12
  typ  1.00
  fast 0.88
}

# Sets the layer figures above, and the signal and clock wires of the
# placement estimate from their layers, at each corner's scale.
proc set_flow_rc {} {
  foreach corner $::corners {
    set scale $::rc_scale($corner)
    foreach layer [array names ::layer_rc] {
      lassign $::layer_rc($layer) resistance capacitance
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach via [array names ::via_rc] {
      set_layer_rc -corner $corner -via $via -resistance [expr {$::via_rc($via) * $scale}]
    }
    lassign $::layer_rc($::wire_rc_layer)  resistance capacitance
    set_wire_rc -corner $corner -signal \
      -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    lassign $::layer_rc($::clock_rc_layer) resistance capacitance
    set_wire_rc -corner $corner -clock \
      -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
}

# ------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------

set core_width        2400.00
set core_rows         320
set kept_corner       300.0
set macro_halo        10.0
set filter_density    0.60
set filter_patterns   {*u_tap_bank* *u_delay_line*}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Groups go on a grid over the core wherever two rows within reach of a
# grid point take them, and more beside each control unit: unit, name
# prefix of its cells, groups.
set spare_pitch_x     300.0
set spare_pitch_y     226.8
set spare_reach       60.0
set spare_units {
  reg_file          u_core.u_reg_file.                 2
  spi_target        u_core.u_spi_target.               1
  pass_sequencer    u_core.u_pass_sequencer.           1
  mbist_ctrl        u_core.u_mbist_ctrl.               1
  noncoherent_acc_0 u_core.g_bank[0].u_noncoherent_acc. 1
  noncoherent_acc_1 u_core.g_bank[1].u_noncoherent_acc. 1
  noncoherent_acc_2 u_core.g_bank[2].u_noncoherent_acc. 1
  noncoherent_acc_3 u_core.g_bank[3].u_noncoherent_acc. 1
  peak_sort_0       u_core.g_bank[0].u_peak_sort.       1
  peak_sort_1       u_core.g_bank[1].u_peak_sort.       1
  peak_sort_2       u_core.g_bank[2].u_peak_sort.       1
  peak_sort_3       u_core.g_bank[3].u_peak_sort.       1
}

# ------------------------------------------------------------------
# Scan paths in the repair sessions
# ------------------------------------------------------------------

# The flow times the functional mode, in which scan_en is held low and
# the scan inputs are static. Hold repair must also see the shift
# paths: scan_en is freed, so Q to SCD is timed, and the scan inputs get
# the tester's earliest arrival of the shift mode (0 ns after the clock
# pad's edge) in place of the functional mode's hold exception. No setup
# path starts at scan_en, which has no input delay here.
#
# In shift the front-end samples fe_i and fe_q reach the fe_capture
# registers' D pins from the tester 0 ns after the clock pad's edge,
# while those registers are clocked from clk through the fe_clk test
# mux, 2 to 3 ns later at the slow corner. The flow's view clocks them
# by fe_clk, whose tree from its own pad is shorter than that by the
# clk tree's top levels (0.7 ns at slow, run route-3). Their earliest
# arrival is therefore set 2 ns ahead of the fe_clk edge here, so that
# hold repair puts the delay that shift needs on the pad's core side.
# Run route-3 missed shift hold there by 2.276 ns at slow and 1.024 ns
# at fast. Setup keeps the functional 220 ns input delay and loses at
# most the added delay out of 268 ns of slack.
#
# The SPI inputs spi_mosi and spi_cs_n reach the spi_sck registers in
# the same way (0.945 ns short at fast in route-3). Their functional
# arrival follows the falling edge, so an earliest arrival 2 ns ahead of
# the rising edge is added beside it, for hold only.
proc time_scan_paths {} {
  unset_case_analysis [get_ports scan_en]
  set scan_inputs [get_ports {scan_in[*]}]
  unset_path_exceptions -hold -from $scan_inputs
  set_input_delay -clock clk -min 0.0 $scan_inputs
  set_input_delay -clock fe_clk -min -2.0 [get_ports {fe_i[*] fe_q[*]}]
  set_input_delay -clock spi_sck -min -2.0 -add_delay [get_ports {spi_mosi spi_cs_n}]
}

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

# The legalizer stops with DPL-0017 on the matched filter group at 45%
# of its region (run r21), even on a placement that is already legal,
# while the same placement without the group legalizes with 2.9 um of
# average displacement. The group is therefore taken off while the
# legalizer runs, and afterwards it holds the cells inside the region:
# other cells that end inside join it, as repair buffers do, and group
# cells that end outside leave it. A cell across the region's edge is
# put on the side of its group and legalized again, and inside the
# region if it comes back across.
proc region_sides {box members} {
  set block   [ord::get_db_block]
  set inside  {}
  set across  {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set within [expr {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
                      && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]}]
    set overlap [expr {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
                       && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]
    if {$within} {
      lappend inside $inst
    } elseif {$overlap} {
      lappend across [list $inst [dict exists $members [$inst getName]]]
    }
  }
  return [list $inside $across]
}

proc legalize {args} {
  set block  [ord::get_db_block]
  set region [$block findRegion matched_filter]
  if {$region eq "NULL"} {
    detailed_placement {*}$args
    return
  }
  set group [$block findGroup matched_filter]
  set box   [lindex [$region getBoundaries] 0]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set members [dict create]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] $inst
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  detailed_placement {*}$args
  set region_box [odb::Rect]
  $region_box init $x1 $y1 $x2 $y2
  for {set round 1} {$round <= 4} {incr round} {
    lassign [region_sides $region_box $members] inside across
    if {[llength $across] == 0} {
      break
    }
    utl::info FLW 170 "legalization round $round: [llength $across] cells across the filter region's edge"
    foreach entry $across {
      lassign $entry inst member
      lassign [$inst getLocation] x y
      set width  [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {$member || $round > 1} {
        set x [expr {min(max($x, $x1), $x2 - $width)}]
        set y [expr {min(max($y, $y1), $y2 - $height)}]
      } else {
        set moves [list [list [expr {$x + $width - $x1}] [expr {$x1 - $width}] $y] \
                        [list [expr {$x2 - $x}] $x2 $y] \
                        [list [expr {$y + $height - $y1}] $x [expr {$y1 - $height}]] \
                        [list [expr {$y2 - $y}] $x $y2]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      }
      $inst setLocation $x $y
    }
    detailed_placement {*}$args
  }
  if {[llength $across] > 0} {
    utl::error FLW 171 "[llength $across] cells still across the filter region's edge"
  }

  set region [odb::dbRegion_create $block matched_filter]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region matched_filter]
  set joined 0
  foreach inst $inside {
    $group addInst $inst
    if {![dict exists $members [$inst getName]]} {
      incr joined
    }
  }
  utl::info FLW 172 "filter group: $joined cells joined, [expr {[dict size $members] + $joined - [llength $inside]}] left"
}
