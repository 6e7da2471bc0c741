# ------------------------------------------------------------------
# eco_final.tcl    Functional setup and hold after the clock stage
# ------------------------------------------------------------------

# The clock stage comes after every functional repair, and its leaf
# copies move the clock of the registers that they take and of those
# that stay on a leaf that lost its long wire. In trial ct-2 the moved
# u_replay.sample[3] then missed setup at 6.6666 ns by 0.076 ns at
# sign-off: its clock came 0.1 ns earlier than on r20's long wire, and
# its D arrived through an sg13g2_o21ai_1 driving 128 fF of wire at
# 1.92 ns of slew. This stage times the functional mode on the clock
# stage's extraction and repairs with a margin of 0.15 ns, above the
# goal of 0.10 ns, since the earlier stages' triggers (0.05 and 0.10 ns)
# left the flow's last view at +0.090 ns and sign-off's at +0.084 ns
# (run r20). Hold is then repaired to 0.06 ns in the same mode, and again
# on the routed extraction.

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
source flow/filter_group.tcl
set_thread_count $thread_count

eco_load $build_dir/9_eco_clock.odb $sdc_files
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_clock_after_$corner.spef
}
eco_report "functional view before the final repair"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set setup_margin 0.15
set before [eco_begin]

# A gate or register on a path within the margin whose output switches
# slower than 0.5 ns gets an sg13g2_buf_4 beside it for its whole net,
# as in the setup stage; sizing then follows on the changed paths.
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.5} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [[sta::sta_to_db_inst $cell] getMaster] eq "NULL"} {
      continue
    }
    if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] ne "NULL" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    dict set drivers [get_full_name $pin] [sta::sta_to_db_pin $pin]
  }
}
set count 0
dict for {name iterm} $drivers {
  lassign [[$iterm getInst] getLocation] x y
  set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_final_buffer_$count -net_name eco_final_net_$count
  utl::info FLW 211 "buffer after $name"
  incr count
}
utl::info FLW 212 "$count final setup buffers"

repair_timing -setup -sequence "sizeup,swap" -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.06
eco_report "functional view after the final repair, before routing"

join_filter_group
eco_finish $before 9_eco_final_1
write_db $build_dir/9_eco_final_1.odb

eco_extract $build_dir/9_eco_final_1.odb 9_eco_final_1
eco_report "functional view after the final repair"

# Hold once more on the routed extraction
# Sizing re-estimates the changed nets from their placement, which here
# reads more wire than the router lays. In trial ct-3 the resized
# u_capture_writer.wr_data[55] (sg13g2_sdfrbpq_2) met hold at sample
# memory 2's A_DIN[55] by 0.06 ns before routing, and sign-off read
# 0.011 ns after it (the memory's hold time at fast is 0.37 ns). Hold is
# therefore repaired again on the extraction of the routed round, to
# 0.08 ns, and routed.
set before [eco_begin]
repair_timing -hold -hold_margin 0.08
join_filter_group
eco_finish $before 9_eco_final_2

report_design_area
write_db $build_dir/9_eco_final.odb

eco_extract $build_dir/9_eco_final.odb 9_eco_final_after
eco_report "functional view after the final hold repair"
