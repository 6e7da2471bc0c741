# ------------------------------------------------------------------
# pdn.tcl    Core ring, TopMetal grid and SRAM grids
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $build_dir/3_scan.odb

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

add_pdn_ring -grid core_grid \
  -layers       {TopMetal1 TopMetal2} \
  -widths       {12.0 12.0} \
  -spacings     {4.0 4.0} \
  -core_offsets {6.0 6.0} \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 60.0 -offset 20.0 -extend_to_core_ring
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
# Checks and checkpoint
# ------------------------------------------------------------------

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build_dir/4_pdn.odb
