# ------------------------------------------------------------------
# eco_skew.tcl    Later clocks for registers short of setup at D
# ------------------------------------------------------------------

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl

set_thread_count $thread_count

eco_load $build_dir/9_eco_setup.odb $sdc_files
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_setup_after_$corner.spef
}
eco_report "functional view before the clock delays"

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Registers and their delays
# ------------------------------------------------------------------

# After the setup buffers, run r20 kept four level-3 registers of bank
# 0's Q tree short at D by up to 0.43 ns at sign-off, behind about 30
# gates from the delay line, with 0.85 ns or more to spare at Q and
# clocked 0.5 ns before the latest clk sinks. Each register short of
# the margin at D gets buffers in front of its clock pin, one stage
# for each 0.12 ns that it needs, if its Q paths keep the margin after
# the delay, its hold at D keeps 0.1 ns, and its clock stays no later
# than the latest clk sink, so the spread of the tree does not grow.
set setup_margin 0.15
set stage_delay  0.12
set delay_buffer sg13g2_buf_2

set latest 0.0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
  }
}
utl::info FLW 133 [format "latest clk sink at %.3f ns" $latest]

set delayed [dict create]
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack >= $setup_margin} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]]} {
    continue
  }
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set outputs   [get_pins -of_objects $cell -filter "direction == output"]
  set room      [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  set hold      [get_property $pin slack_min]
  set arrival   [get_property $clock_pin arrival_max_rise]
  set stages    [expr {int(ceil(($setup_margin - $slack) / $stage_delay))}]
  set delay     [expr {$stages * $stage_delay}]
  if {$room - $delay < $setup_margin || $hold - $delay < 0.1 || $arrival + $delay > $latest} {
    utl::info FLW 134 [format "%s: D %.3f ns, Q %.3f ns, hold %.3f ns, clock %.3f ns, not delayed" \
      [get_full_name $cell] $slack $room $hold $arrival]
    continue
  }
  dict set delayed [get_full_name $clock_pin] $stages
  utl::info FLW 135 [format "%s: D %.3f ns, Q %.3f ns, hold %.3f ns, clock %.3f ns, %d buffers" \
    [get_full_name $cell] $slack $room $hold $arrival $stages]
}

# ------------------------------------------------------------------
# Clock delays
# ------------------------------------------------------------------

set before [eco_begin]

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

eco_finish $before 9_eco_skew

report_design_area
write_db $build_dir/9_eco_skew.odb

eco_extract $build_dir/9_eco_skew.odb 9_eco_skew_after
eco_report "functional view after the clock delays"
