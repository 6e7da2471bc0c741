# ------------------------------------------------------------------
# config.tcl    Kit views, corners and common flow settings
# ------------------------------------------------------------------

set design        burnet_acq
set build_dir     build/$design
set thread_count  4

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

set sdc_files     [list constraints/func.sdc]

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
set track_layers      {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x     0.48
set track_pitch_y     0.42
set wire_rc_layer     Metal3
set clock_rc_layer    Metal4

# ------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------

set core_width        2400.00
set core_rows         320
set kept_corner       300.0
set macro_halo        10.0
set filter_density    0.60
set filter_patterns   {*u_tap_bank* *u_delay_line*}
