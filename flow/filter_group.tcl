# ------------------------------------------------------------------
# filter_group.tcl    ECO cells kept inside the matched filter region
# ------------------------------------------------------------------

# The legalizer clears an exclusive region of every cell outside its
# group, so a buffer that an ECO puts beside a filter cell is pushed
# out past the region's edge. In run r20 three setup buffers and a
# rebuffer cell of the functional stage stood 150 to 190 um from the
# gates that they serve, and each routed round lost what sizing gained.

# Buffers outside the group whose driver and loads are all members go
# back to the centre of their pins.
proc return_filter_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup matched_filter]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set pins {}
    set members 1
    foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        set members 0
        break
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[[$other getInst] getGroup] ne $group} {
          set members 0
        }
        lappend pins $other
      }
    }
    if {!$members || [llength $pins] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    incr count
  }
  utl::info FLW 137 "$count buffers of filter nets back inside the region"
}

# Cells that stand inside the region and belong to no group join it.
proc join_filter_group {} {
  set block  [ord::get_db_block]
  set region [$block findRegion matched_filter]
  set box    [lindex [$region getBoundaries] 0]
  set group  [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![[$inst getMaster] isCoreAutoPlaceable]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  utl::info FLW 138 "$joined ECO cells join the matched filter group"
}
