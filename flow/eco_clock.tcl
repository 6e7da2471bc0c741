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
set_thread_count $thread_count

eco_load $build_dir/9_eco.odb [list constraints/shift.sdc]
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_shift_after_$corner.spef
}
eco_report "shift view before the clock fanout repair"

set max_fanout 8
set block [ord::get_db_block]

# Loads of a net as sign-off counts them: input pins of cells other
# than antenna diodes.
proc fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers whose output net is over the limit
proc over_fanout_buffers {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set count [llength [fanout_loads [$out getNet]]]
    if {$count > $limit} {
      lappend found [list $inst $count]
    }
  }
  return $found
}

set before [eco_begin]
set copies 0
foreach entry [over_fanout_buffers $max_fanout] {
  lassign $entry inst count
  set name   [$inst getName]
  set master [$inst getMaster]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads  [fanout_loads $output]

  # the longer side of the loads' bounding box orders them
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >= ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_centre $iterm] $axis] $iterm]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  set groups [expr {($count + $max_fanout - 1) / $max_fanout}]
  set size   [expr {($count + $groups - 1) / $groups}]
  set group_list {}
  for {set g 0} {$g < $groups} {incr g} {
    lappend group_list [lrange $ordered [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
  }

  # the original keeps the group whose centre is nearest to it
  lassign [$inst getLocation] ix iy
  set keep 0
  set best ""
  set centres {}
  for {set g 0} {$g < $groups} {incr g} {
    set sx 0
    set sy 0
    foreach iterm [lindex $group_list $g] {
      lassign [iterm_centre $iterm] x y
      incr sx $x
      incr sy $y
    }
    set n [llength [lindex $group_list $g]]
    set cx [expr {$sx / $n}]
    set cy [expr {$sy / $n}]
    lappend centres [list $cx $cy]
    set distance [expr {abs($cx - $ix) + abs($cy - $iy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set keep $g
    }
  }

  set index 0
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $keep} {
      continue
    }
    set copy_name ${name}_split_$index
    set net_name  [$output getName]_split_$index
    incr index
    set copy [odb::dbInst_create $block $master $copy_name]
    set net  [odb::dbNet_create $block $net_name]
    $net setSigType [$output getSigType]
    lassign [lindex $centres $g] cx cy
    $copy setOrient R0
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $net
    foreach iterm [lindex $group_list $g] {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
    utl::info FLW 120 "$name ([$master getName], $count loads): $copy_name drives [llength [lindex $group_list $g]] of them"
  }
}
utl::info FLW 121 "$copies buffer copies for the fanout limit"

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
