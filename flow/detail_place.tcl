# ------------------------------------------------------------------
# detail_place.tcl    Legal placement
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $build_dir/5_rsz.odb

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

legalize
optimize_mirroring
check_placement -verbose

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

report_design_area
write_db $build_dir/5_dpl.odb
