# ------------------------------------------------------------------
# finish.tcl    Final database, netlist, DEF and filled GDS
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

read_db $build_dir/9_eco_hold.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

write_db      $build_dir/10_final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $build_dir/final.v

report_design_area

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts  $klayout_tech/tech/scripts
set ::env(PDK)          ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_tech

set gds_files [list \
  $cell_dir/gds/sg13g2_stdcell.gds \
  $io_dir/gds/sg13g2_io.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}

# kept corner in die coordinates
set core [$block getCoreArea]
set kept_box [list \
  [expr {[$core xMax] / double($dbu) - $kept_corner}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu) + $kept_corner}]]

exec klayout -zz \
  -rd def_file=$build_dir/final.def \
  -rd lef_files=[join $lef_files " "] \
  -rd gds_files=[join $gds_files " "] \
  -rd map_file=$klayout_tech/tech/sg13g2.map \
  -rd design=$design \
  -rd kept_box=$kept_box \
  -rd out_file=$build_dir/final_streamed.gds \
  -r flow/stream_gds.py >@ stdout 2>@ stderr

# The seal ring takes the outer 70 um of the die, so it spans the die.
# The kit's script hands its width to the PCell's length along y, so
# the die height goes in as the width.
set die [$block getDieArea]
exec klayout -n sg13g2 -zz -r $kit_scripts/sealring.py \
  -rd input=$build_dir/final_streamed.gds \
  -rd width=[expr {[$die dy] / double($dbu)}] \
  -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd output=$build_dir/final_sealed.gds >@ stdout 2>@ stderr

# The kit's TopMetal fill. Its Activ and GatPoly step does not end in
# useful time at this die size, and its Metal1 to Metal5 fill leaves the
# core under the density minimum, so both are done in fill_gds.py.
exec klayout -n sg13g2 -zz -r $kit_scripts/filler.py \
  -rd output_file=$build_dir/final_metal_fill.gds \
  -rd no_activ \
  -rd no_metal \
  $build_dir/final_sealed.gds >@ stdout 2>@ stderr

exec klayout -zz \
  -rd in_file=$build_dir/final_metal_fill.gds \
  -rd out_file=$build_dir/final.gds \
  -r flow/fill_gds.py >@ stdout 2>@ stderr

file delete $build_dir/final_streamed.gds $build_dir/final_sealed.gds $build_dir/final_metal_fill.gds
