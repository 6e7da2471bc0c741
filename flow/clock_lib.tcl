# ------------------------------------------------------------------
# clock_lib.tcl    Clock buffer fanout split
# ------------------------------------------------------------------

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

# A buffer over the limit gets copies of itself, driven from its own
# input net, each taking a run of its loads along the longer side of
# their box; the original keeps the run nearest to it. Returns the
# number of copies.
proc split_over_fanout {limit} {
  set block [ord::get_db_block]
  set copies 0
  foreach entry [over_fanout_buffers $limit] {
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

    set groups [expr {($count + $limit - 1) / $limit}]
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
  return $copies
}
