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
source flow/filter_group.tcl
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
# about 140 ps at typical, get a copy of their leaf near them.
#
# The functional and setup stages move registers beside their D drivers,
# up to 615 um from their leaf (run r20), so one leaf's slow pins can lie
# far apart. In r20 one copy at their common centre took them all, and
# sign-off read 92 clock pins over the limit at typical, up to 440 ps,
# behind 13 of the 15 copies. The slow pins of a leaf are therefore
# parted into clusters: the pin farthest from the leaf seeds a cluster,
# which takes the slow pins within 60 um of it in x and y, nearest first
# and at most the fanout limit.
#
# A cluster whose centre lies over 100 um from the leaf is far, and gets
# a copy of the leaf at its centre on the leaf's input net, one leaf more
# of the same level, so that no register is clocked a stage deeper than
# its leaf. The copy clocks its registers earlier than the long wire did,
# and the final stage repairs the setup that this costs. The near
# pins were slow only through the long wire, so they stay on the leaf,
# and so do the antenna diodes within 100 um of it; a diode further out
# moves to the net of the nearest far copy (trial ct-1: a diode left
# 640 um out kept a long wire on the leaf, and its six registers at
# 320 ps).
#
# A leaf with slow pins but no far cluster is overloaded near itself:
# each cluster gets a copy on the leaf's input net. Where that net
# already has the fanout limit's loads, a copy hangs on the leaf's own
# output net instead (one stage later, logged).
set slew_target 0.22
set dbu [$block getDbUnitsPerMicron]
set cluster_reach [expr {60 * $dbu}]
set leaf_reach    [expr {100 * $dbu}]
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

# Clusters of clock pins: lists of {centre_x centre_y pins}
proc slow_pin_clusters {iterms lx ly reach limit} {
  set clusters {}
  set left $iterms
  while {[llength $left] > 0} {
    set seed [lindex $left 0]
    set far -1
    foreach iterm $left {
      lassign [iterm_centre $iterm] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $far} {
        set far $distance
        set seed $iterm
      }
    }
    lassign [iterm_centre $seed] seed_x seed_y
    set near {}
    foreach iterm $left {
      lassign [iterm_centre $iterm] x y
      set distance [expr {max(abs($x - $seed_x), abs($y - $seed_y))}]
      if {$distance <= $reach} {
        lappend near [list $distance $iterm]
      }
    }
    set members {}
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$limit - 1}]] {
      lappend members [lindex $entry 1]
    }
    set rest {}
    foreach iterm $left {
      if {[lsearch -exact $members $iterm] < 0} {
        lappend rest $iterm
      }
    }
    set left $rest
    set sx 0
    set sy 0
    foreach iterm $members {
      lassign [iterm_centre $iterm] x y
      incr sx $x
      incr sy $y
    }
    lappend clusters [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $members]
  }
  return $clusters
}

# A copy of a leaf buffer at (x, y), its input on input_net, with a new
# clock net at its output.
proc leaf_copy {leaf name x y input_net} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$leaf getMaster] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  [$copy findITerm X] connect $net
  return $net
}

# The leaf's input net, or its output net where the input net is full
proc copy_source {leaf limit} {
  set input_net [[$leaf findITerm A] getNet]
  if {[llength [fanout_loads $input_net]] < $limit} {
    return [list $input_net input]
  }
  return [list [[$leaf findITerm X] getNet] output]
}

set slew_copies 0
set later_copies 0
set kept_pins 0
set moved_diodes 0
dict for {leaf iterms} $slow_pins {
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
    utl::error FLW 124 "[llength $iterms] clock pins over $slew_target ns behind [$leaf getName], not a buffer"
  }
  lassign [iterm_centre [$leaf findITerm X]] lx ly
  set far_clusters {}
  set near_clusters {}
  foreach cluster [slow_pin_clusters $iterms $lx $ly $cluster_reach $max_fanout] {
    lassign $cluster cx cy members
    if {abs($cx - $lx) + abs($cy - $ly) > $leaf_reach} {
      lappend far_clusters $cluster
    } else {
      lappend near_clusters $cluster
    }
  }

  if {[llength $far_clusters] > 0} {
    set leaf_net [[$leaf findITerm X] getNet]
    set copy_nets {}
    set part 0
    foreach cluster $far_clusters {
      lassign $cluster cx cy members
      lassign [copy_source $leaf $max_fanout] source_net source
      if {$source eq "output"} {
        incr later_copies
      }
      set name [$leaf getName]_slew_$part
      set net [leaf_copy $leaf $name $cx $cy $source_net]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      lappend copy_nets [list $cx $cy $net]
      incr slew_copies
      incr part
      utl::info FLW 125 [format "%s: %s takes %d clock pins over %.2f ns, %.0f um out, on the leaf's %s net" \
        [$leaf getName] $name [llength $members] $slew_target \
        [expr {(abs($cx - $lx) + abs($cy - $ly)) / double($dbu)}] $source]
    }
    foreach iterm [$leaf_net getITerms] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_centre $iterm] x y
      if {abs($x - $lx) + abs($y - $ly) <= $leaf_reach} {
        continue
      }
      set best ""
      set best_distance -1
      foreach entry $copy_nets {
        lassign $entry cx cy net
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
      $iterm disconnect
      $iterm connect $best
      incr moved_diodes
    }
    foreach cluster $near_clusters {
      incr kept_pins [llength [lindex $cluster 2]]
    }
    continue
  }

  set part 0
  foreach cluster $near_clusters {
    lassign $cluster cx cy members
    lassign [copy_source $leaf $max_fanout] source_net source
    if {$source eq "output"} {
      incr later_copies
    }
    set name [$leaf getName]_slew_$part
    set net [leaf_copy $leaf $name $cx $cy $source_net]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    incr slew_copies
    incr part
    utl::info FLW 125 [format "%s: %s takes %d clock pins over %.2f ns near the leaf, on its %s net" \
      [$leaf getName] $name [llength $members] $slew_target $source]
  }
}
utl::info FLW 126 "$slew_copies leaf copies for the clock pin slew, $later_copies on a leaf's output net; $kept_pins near pins stay on their leaves, $moved_diodes diodes move to a copy's net"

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

# Copies and buffers inside the matched filter region join its group, or
# the legalizer pushes them out past its edge (run r20: a bank 0 copy
# stood 23 um below the region, 180 um from its registers).
join_filter_group
eco_finish $before 9_eco_clock_1
write_db $build_dir/9_eco_clock_1.odb

eco_extract $build_dir/9_eco_clock_1.odb 9_eco_clock_1
eco_report "shift view after the clock fanout repair"

# Hold after the copies
# The copies move the clock arrival of the registers that they take, and
# of those that stay on a leaf that lost its long wire. On the extraction
# of the routed copies, hold is repaired to 0.06 ns, above the goal of
# 0.05 ns, since the reroute of the new cells moves the other paths too
# (r20: 0.036 ns at sign-off, a moved register on a copy's long wire;
# trial ct-1: 0.020 ns, a sample memory's read register chain after its
# leaf lost a far pin). The shift mode is loaded, in which the scan and
# the functional D paths are both timed.
set before [eco_begin]
repair_timing -hold -hold_margin 0.06
join_filter_group
eco_finish $before 9_eco_clock_2

report_design_area
write_db $build_dir/9_eco_clock.odb

eco_extract $build_dir/9_eco_clock.odb 9_eco_clock_after
eco_report "shift view after the hold repair"
