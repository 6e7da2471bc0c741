# ------------------------------------------------------------------
# eco_setup.tcl    Buffers on slow nets of failing functional paths
# ------------------------------------------------------------------

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
source flow/filter_group.tcl
set_thread_count $thread_count

eco_load $build_dir/9_eco_func.odb $sdc_files
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_func_after_$corner.spef
}
eco_report "functional view before the setup buffers"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before [eco_begin]
return_filter_buffers

# ------------------------------------------------------------------
# Registers still far from their data
# ------------------------------------------------------------------

# The functional stage moves registers beside their D drivers before
# it sizes, but the neighbours of a moved register can miss afterwards.
# In run r20 u_replay.sample[0] (517 um from its driver, -0.80 ns at D,
# +1.32 ns at Q) and a level-3 register of bank 0's Q tree (585 um,
# -0.41 ns, +1.01 ns) were left. Here a register that misses at D and
# stands over 100 um from its driver moves when its Q paths have over
# 0.8 ns to spare.
set pulled 0
foreach pin [get_pins -hierarchical */D] {
  set slack [get_property $pin slack_max]
  if {$slack >= 0.05} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set room [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  if {$distance <= 100.0 || $room <= 0.8} {
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $driver_x $driver_y
  utl::info FLW 130 [format "%s: D %.3f ns, Q %.3f ns, %.0f um from %s, moved beside it" \
    [$inst getName] $slack $room $distance [[$driver getInst] getName]]
  incr pulled
}
utl::info FLW 131 "$pulled registers moved beside their data"

# ------------------------------------------------------------------
# Slow drivers on failing paths
# ------------------------------------------------------------------

# The functional stage sizes and swaps pins on wire load models for the
# nets that it changes. Route-12's BIST compare of sample memory 1 came
# back from routing 0.34 ns worse than repair had seen it, through
# sg13g2_nand3_1 and sg13g2_nand4_1 cells that have no larger size. A
# gate or register on a path within 0.05 ns of failing whose output
# switches slower than 0.5 ns gets a buffer beside it for its whole net.
set drivers [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.5} {
      continue
    }
    if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict set drivers [get_full_name $pin] [sta::sta_to_db_pin $pin]
  }
}

# A routed net over its slew limit gets the same buffer beside its
# driver, in every mode where sign-off times it. Route-12 ended with an
# sg13g2_nand3_1 in sample memory 0's collar driving 314 um of wire at
# 3.54 ns against its 2.51 ns limit at slow. Pads, whose board side is
# judged against the macro pin limits, and clock nets are left out.
set report $build_dir/9_eco_setup_slew.txt
report_check_types -max_slew -violators > $report
set channel [open $report]
set slew_pins 0
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  incr slew_pins
  # The report writes names plain. Brackets of the instance path are
  # escaped, and those of the pin are a bus bit (a macro's A_ADDR[3]).
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [file dirname $name]]/[file tail $name]"]
  if {$pin eq ""} {
    utl::error FLW 132 "slew report pin $name not found"
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match sg13g2_IOPad* $master]} {
      continue
    }
    dict set drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
  }
}
close $channel
utl::info FLW 112 "$slew_pins pins over their slew limit"

# A macro's signal input above 0.50 ns at slow gets the same buffer:
# the SRAM views allow 0.5952 ns there, and later stages move wires.
# Route-15 read sample memory 2's A_REN (sg13g2_nor3_1, 400 um of wire)
# at 0.585 ns here; the shift and clock stages' routing took it to
# 0.618 ns in the flow's extraction and sign-off read 0.608 ns, its one
# failure. The guard of 0.50 ns (84% of the limit) keeps 0.095 ns for
# that drift, about three times what route-15 showed.
set macro_slew_guard 0.50
set guarded 0
foreach master $sram_masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $macro_slew_guard} {
        continue
      }
      foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name $driver] [sta::sta_to_db_pin $driver]
      }
      utl::info FLW 127 "[get_full_name $pin] at [format %.3f $slew] ns over the macro guard"
      incr guarded
    }
  }
}
utl::info FLW 128 "$guarded macro pins over the guard of $macro_slew_guard ns"

set count 0
dict for {name iterm} $drivers {
  lassign [[$iterm getInst] getLocation] x y
  set net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_setup_buffer_$count -net_name eco_setup_net_$count
  utl::info FLW 110 "buffer after $name"
  incr count
}
utl::info FLW 111 "$count setup buffers"
join_filter_group
eco_finish $before 9_eco_setup

report_design_area
write_db $build_dir/9_eco_setup.odb

eco_extract $build_dir/9_eco_setup.odb 9_eco_setup_after
eco_report "functional view after the setup buffers"
