# ------------------------------------------------------------------
# eco_clock.tcl    Clock buffers over the fanout limit split in two or more
# ------------------------------------------------------------------

# The regional tree of the clock tree stage can leave a branch buffer
# with more loads than the Liberty fanout limit of 8: on route-14's
# databases (the same from 7_cts.odb on), region bank1_2's two level-1
# buffers drove 17 and 16 level-5 buffers, which sign-off's electrical
# check failed in every mode and corner. Such a buffer gets copies of
# itself, driven from its own input net, each taking a group of its
# loads, so that each copy drives at most the limit. The groups are
# consecutive runs of the loads along the longer side of their bounding
# box, and each copy stands at its group's centre; the original keeps
# the group nearest to it. Antenna diodes are not counted as loads, as
# sign-off counts them.
#
# The stage loads the shift mode, so that a net that only switches in
# shift (scan_en's tree, the shift hold cells) is held to its
# capacitance limit once more after the shift stage's delay cells:
# route-14's shift stage ended with hold23374/X at 0.30 pF against 0.30.
# The fanout count does not depend on the mode.

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
source flow/clock_lib.tcl
set_thread_count $thread_count

eco_load $build_dir/9_eco.odb [list constraints/shift.sdc]
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_shift_after_$corner.spef
}
eco_report "shift view before the clock fanout repair"

set max_fanout 8
set block [ord::get_db_block]

set before [eco_begin]
set copies [split_over_fanout $max_fanout]
utl::info FLW 121 "$copies buffer copies for the fanout limit"

# Clock pin slew
# A leaf whose group of registers spans a macro can leave its far
# registers above the clock pin slew limit of 150 ps at typical (route-15's
# tree stage: two of bank 2's collar registers at 200 ps on the global
# route). Registers above 0.22 ns at the slow corner on the extraction,
# about 140 ps at typical, get a copy of their leaf beside them.
set slew_target 0.22
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {[get_property $pin slew_max_rise] > $slew_target} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend slow_pins [$driver getInst] [sta::sta_to_db_pin $pin]
  }
}
set slew_copies 0
dict for {leaf iterms} $slow_pins {
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    utl::error FLW 124 "[llength $iterms] clock pins over $slew_target ns behind [$leaf getName], not a buffer"
  }
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  set name [$leaf getName]_slew
  set copy [odb::dbInst_create $block [$leaf getMaster] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $copy setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  [$copy findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr slew_copies
  utl::info FLW 125 "[$leaf getName]: $name takes [llength $iterms] clock pins over $slew_target ns"
}
utl::info FLW 126 "$slew_copies leaf copies for the clock pin slew"

set left [over_fanout_buffers $max_fanout]
if {[llength $left] > 0} {
  utl::error FLW 122 "[llength $left] buffers still over the fanout limit of $max_fanout"
}

# A driver still over its capacitance limit, such as an
# sg13g2_dlygate4sd3_1 of the route stage's hold repair that has no
# larger drive, gets an sg13g2_buf_4 beside it for its whole net, as the
# setup stage does for slew.
upsize_capacitance_violators 9_eco_clock
set report $build_dir/9_eco_clock_capacitance_left.txt
report_check_types -max_capacitance -violators > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set dbu [$block getDbUnitsPerMicron]
set cap_buffers 0
foreach line $lines {
  if {![regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_clock_cap_buffer_$cap_buffers -net_name eco_clock_cap_net_$cap_buffers
  utl::info FLW 123 "buffer after $name for its capacitance"
  incr cap_buffers
}

eco_finish $before 9_eco_clock

report_design_area
write_db $build_dir/9_eco_clock.odb

eco_extract $build_dir/9_eco_clock.odb 9_eco_clock_after
eco_report "shift view after the clock fanout repair"
