# ------------------------------------------------------------------
# eco_skew.tcl    Later clocks for registers short of setup at D
# ------------------------------------------------------------------

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
source flow/filter_group.tcl

set_thread_count $thread_count

eco_load $build_dir/9_eco_setup.odb $sdc_files
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_setup_after_$corner.spef
}
eco_report "functional view before the clock delays"

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------

set before [eco_begin]

# The setup buffers changed the paths that the functional stage sized,
# so the sizing round of that stage runs once more on their extraction.
repair_timing -setup -sequence "sizeup,swap,buffer" -setup_margin 0.1 -repair_tns 100
eco_report "functional view after sizing, before routing"

# ------------------------------------------------------------------
# Registers and their delays
# ------------------------------------------------------------------

# After the setup buffers, run r20 kept four level-3 registers of bank
# 0's Q tree short at D by up to 0.62 ns in the flow's view (0.43 ns at
# sign-off), behind about 30 gates from the delay line, with 0.49 to
# 1.41 ns to spare at Q. A register short at D gets buffers in front of
# its clock pin, one stage for each 0.12 ns that it needs, as many as
# its Q paths and the latest clk sink allow, so the spread of the tree
# does not grow. Hold repair then pads the short paths into them.
set setup_target 0.05
set stage_delay  0.12
set delay_buffer sg13g2_buf_2

# Clock pins over 0.22 ns of slew get a leaf of their own in the clock
# stage, which moves them earlier, so they do not set the latest sink.
set latest 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set clocks  [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"clk" ni $clocks || $arrival eq "" || [get_property $pin slew_max_rise] > 0.22} {
    continue
  }
  set latest [expr {max($latest, $arrival)}]
}
utl::info FLW 133 [format "latest clk sink at %.3f ns" $latest]

set delayed [dict create]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack >= 0.0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set outputs   [get_pins -of_objects $cell -filter "direction == output"]
  set room      [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  set arrival   [get_property $clock_pin arrival_max_rise]
  set stages [tcl::mathfunc::min \
    [expr {int(ceil(($setup_target - $slack) / $stage_delay))}] \
    [expr {int(floor(($latest - $arrival) / $stage_delay))}] \
    [expr {int(floor(($room - $setup_target) / $stage_delay))}]]
  utl::info FLW 135 [format "%s: D %.3f ns, Q %.3f ns, clock %.3f ns, %d buffers" \
    [get_full_name $cell] $slack $room $arrival [expr {max($stages, 0)}]]
  if {$stages > 0} {
    dict set delayed [get_full_name $clock_pin] $stages
  }
}

# ------------------------------------------------------------------
# Clock delays
# ------------------------------------------------------------------

set count 0
dict for {name stages} $delayed {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set clock_pin [get_pins [string map {[ \\[ ] \\]} [file dirname $name]]/CLK]
    insert_buffer -buffer_cell $delay_buffer -load_pins $clock_pin \
      -buffer_name eco_skew_buffer_$count -net_name eco_skew_net_$count
    incr count
  }
}
foreach inst [$block getInsts] {
  if {[string match eco_skew_buffer_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setSigType CLOCK
  }
}
utl::info FLW 136 "$count clock delay buffers for [dict size $delayed] registers"

repair_timing -hold -hold_margin 0.05
eco_report "functional view after the clock delays, before routing"

join_filter_group
eco_finish $before 9_eco_skew

report_design_area
write_db $build_dir/9_eco_skew.odb

eco_extract $build_dir/9_eco_skew.odb 9_eco_skew_after
eco_report "functional view after the clock delays"
