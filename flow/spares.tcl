# ------------------------------------------------------------------
# spares.tcl    Spare-cell groups and VERSION tie partners
# ------------------------------------------------------------------

# group layout: role, master, row (0 south, 1 north), tie index
set spare_layout {
  flop_0  sg13g2_sdfrbpq_1 0 0
  tie_0   sg13g2_tielo     0 {}
  flop_1  sg13g2_sdfrbpq_1 0 1
  tie_1   sg13g2_tielo     0 {}
  nand2_0 sg13g2_nand2_1   1 2
  nand2_1 sg13g2_nand2_1   1 2
  nor2_0  sg13g2_nor2_1    1 2
  tie_2   sg13g2_tielo     1 {}
  nor2_1  sg13g2_nor2_1    1 2
  inv_0   sg13g2_inv_1     1 3
  inv_1   sg13g2_inv_1     1 3
  ao21_0  sg13g2_a21oi_1   1 3
  tie_3   sg13g2_tielo     1 {}
  oa21_0  sg13g2_o21ai_1   1 3
  mux2_0  sg13g2_mux2_1    1 0
  buf_0   sg13g2_buf_1     1 1
}

# ------------------------------------------------------------------
# Row segments and obstacles
# ------------------------------------------------------------------

# rows by origin y: {x1 x2 orientation} segments, in DBU
proc spare_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc spare_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_overlaps {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# global_connect leaves dont_touch cells out, so their supply pins are
# joined here first.
proc spare_supply {block inst} {
  foreach iterm [$inst getITerms] {
    switch [$iterm getSigType] {
      POWER  { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
}

# ------------------------------------------------------------------
# Group placement
# ------------------------------------------------------------------

# Width of each row of a group, in DBU
proc spare_row_widths {block} {
  set db [ord::get_db]
  set widths {0 0}
  foreach {role master row tie} $::spare_layout {
    set width [[$db findMaster $master] getWidth]
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  return $widths
}

# Finds the nearest legal two-row spot to (x, y), within reach (DBU), on
# a site of rows that both span the group, clear of fixed cells and
# blockages. Returns {x y} of the south row's origin, or {}.
# The spot stays clear of the region box, if one is given.
proc spare_find_spot {block rows obstacles x y reach {region {}}} {
  set site  [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  set high  [$site getHeight]
  set width [tcl::mathfunc::max {*}[spare_row_widths $block]]
  set best {}
  set best_distance $reach
  set near {}
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$bx2 > $x - $reach - $width && $bx1 < $x + $reach + $width
        && $by2 > $y - $reach - 2 * $high && $by1 < $y + $reach + 2 * $high} {
      lappend near $box
    }
  }
  foreach row_y [lsort -integer [dict keys $rows]] {
    if {abs($row_y - $y) > $reach || ![dict exists $rows [expr {$row_y + $high}]]} {
      continue
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment x1 x2
      set upper_fits 0
      foreach upper [dict get $rows [expr {$row_y + $high}]] {
        lassign $upper u1 u2
        set low  [expr {max($x1, $u1)}]
        set high_x [expr {min($x2, $u2)}]
        if {$high_x - $low < $width} {
          continue
        }
        set start [expr {$low + round(double($x - $width / 2 - $low) / $pitch) * $pitch}]
        set start [expr {max($low, min($start, $high_x - $width))}]
        set start [expr {$low + (($start - $low) / $pitch) * $pitch}]
        for {set step 0} {$step * $pitch < $best_distance} {incr step} {
          foreach candidate [list [expr {$start + $step * $pitch}] [expr {$start - $step * $pitch}]] {
            if {$candidate < $low || $candidate + $width > $high_x} {
              continue
            }
            set distance [expr {abs($candidate + $width / 2 - $x) + abs($row_y + $high - $y)}]
            if {$distance >= $best_distance} {
              continue
            }
            set top [expr {$row_y + 2 * $high}]
            if {[spare_overlaps $near $candidate $row_y [expr {$candidate + $width}] $top]} {
              continue
            }
            if {$region ne "" && [spare_overlaps [list $region] $candidate $row_y [expr {$candidate + $width}] $top]} {
              continue
            }
            set best [list $candidate $row_y]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

proc spare_row_orient {rows y} {
  return [lindex [dict get $rows $y] 0 2]
}

# Creates group NAME with its south-west corner at (x, y), FIRM, and ties
# every input of each spare to its tie cell. Returns the instances.
proc spare_create_group {block rows name x y} {
  set db    [ord::get_db]
  set high  [[[lindex [$block getRows] 0] getSite] getHeight]
  set cursor [list $x $x]
  set ties  {}
  set insts {}
  foreach {role master row tie} $::spare_layout {
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell spare_${name}_$role]
    set row_y [expr {$y + $row * $high}]
    $inst setOrient [spare_row_orient $rows $row_y]
    $inst setLocation [lindex $cursor $row] $row_y
    $inst setPlacementStatus FIRM
    lset cursor $row [expr {[lindex $cursor $row] + [$cell getWidth]}]
    # A net named like its tie cell reads in SPEF as a pin of that cell.
    if {$tie eq ""} {
      set net [odb::dbNet_create $block spare_${name}_${role}_net]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
    }
    lappend insts [list $inst $tie]
  }
  foreach entry $insts {
    lassign $entry inst tie
    if {$tie eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $ties $tie]
      }
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach entry $insts {
    spare_supply $block [lindex $entry 0]
    [lindex $entry 0] setDoNotTouch 1
  }
  return [lmap entry $insts {lindex $entry 0}]
}

# ------------------------------------------------------------------
# Groups on the grid and beside control units
# ------------------------------------------------------------------

# grid points of the standard-cell area, in DBU, row-major
proc spare_grid_points {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set points {}
  for {set row 0} {($row + 0.5) * $::spare_pitch_y * $dbu < [$core dy]} {incr row} {
    for {set column 0} {($column + 0.5) * $::spare_pitch_x * $dbu < [$core dx]} {incr column} {
      lappend points [list $column $row \
        [expr {[$core xMin] + round(($column + 0.5) * $::spare_pitch_x * $dbu)}] \
        [expr {[$core yMin] + round(($row + 0.5) * $::spare_pitch_y * $dbu)}]]
    }
  }
  return $points
}

# Places a group near every grid point that has rows within reach.
# Returns the number placed.
proc spare_place_grid {block region_box} {
  set dbu       [$block getDbUnitsPerMicron]
  set rows      [spare_rows $block]
  set obstacles [spare_obstacles $block]
  set reach     [expr {round($::spare_reach * $dbu)}]
  set placed    0
  foreach point [spare_grid_points $block] {
    lassign $point column row x y
    set spot [spare_find_spot $block $rows $obstacles $x $y $reach $region_box]
    if {$spot eq ""} {
      continue
    }
    lassign $spot spot_x spot_y
    set insts [spare_create_group $block $rows [format "grid_%d_%d" $column $row] $spot_x $spot_y]
    foreach inst $insts {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr placed
  }
  return $placed
}

# Extra groups at the centroid of each control unit's placed cells,
# spread along x so that two groups of one unit don't touch.
proc spare_place_units {block region_box} {
  set dbu       [$block getDbUnitsPerMicron]
  set rows      [spare_rows $block]
  set obstacles [spare_obstacles $block]
  set reach     [expr {round($::spare_reach * $dbu)}]
  set placed    0
  foreach {unit prefix count} $::spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach inst [$block getInsts] {
      if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0 && [[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr cells
      }
    }
    if {$cells == 0} {
      utl::error FLW 60 "no placed cell of control unit $unit ($prefix)"
    }
    for {set index 0} {$index < $count} {incr index} {
      set offset [expr {round(($index - ($count - 1) / 2.0) * 60.0 * $dbu)}]
      set x [expr {round($sum_x / $cells) + $offset}]
      set y [expr {round($sum_y / $cells)}]
      # A unit whose cells gather inside the matched filter region can
      # have no free spot outside it within reach, as mbist_ctrl had with
      # the region sized for the 150 MHz grade (run g150-2), so the reach
      # grows in steps of its own size up to four times.
      set spot {}
      for {set scale 1} {$scale <= 4 && $spot eq ""} {incr scale} {
        set spot [spare_find_spot $block $rows $obstacles $x $y [expr {$scale * $reach}] $region_box]
      }
      if {$spot eq ""} {
        utl::error FLW 61 "no spot for a spare group beside $unit"
      }
      if {$scale > 2} {
        utl::info FLW 66 "spare group ${unit}_$index placed within [expr {($scale - 1) * $::spare_reach}] um of the unit"
      }
      lassign $spot spot_x spot_y
      foreach inst [spare_create_group $block $rows ${unit}_$index $spot_x $spot_y] {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      incr placed
    }
  }
  return $placed
}

# ------------------------------------------------------------------
# VERSION tie partners
# ------------------------------------------------------------------

# Each VERSION tie moves onto its one load, and a tie of the other value
# is placed beside it with its output open. Legalization then puts both
# on sites next to the read path.
proc spare_version_partners {block} {
  set db     [ord::get_db]
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp {u_id_version\.u_bit(\d+)$} [$inst getName] -> bit]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 62 "VERSION bit $bit has [llength $loads] loads, not one"
    }
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    [$output getNet] setDoNotTouch 1
    if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
      set other sg13g2_tielo
    } else {
      set other sg13g2_tiehi
    }
    set partner [odb::dbInst_create $block [$db findMaster $other] spare_version_$bit]
    $partner setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $partner setPlacementStatus PLACED
    spare_supply $block $partner
    $partner setDoNotTouch 1
    incr placed
  }
  if {$placed != 8} {
    utl::error FLW 63 "found $placed VERSION ties, not 8"
  }
}
