# ------------------------------------------------------------------
# macro_diodes.tcl    Diodes at the memories' edges
# ------------------------------------------------------------------

# A memory's view gives each input's own wire, up to 82 of the antenna
# ratio limit of 200 on Metal2 for an address pin, and the router may
# join the pin's Metal2 to its driver only through a higher layer. While
# that layer is not yet made, the pin's gates carry the memory's wire
# and the router's Metal2 with no diffusion joined, which the strict
# check of the GDS counts (make antenna-strict) and check_antennas does
# not find. The same holds for a gate that a memory's output drives.
#
# Every input of a memory therefore gets an sg13g2_antennanp just
# outside the halo, under the pin, which the router joins by a short
# Metal2 drop, and every gate that a memory's output drives gets one
# beside it. The diodes go in before global routing, and the placement
# is legalized afterwards.

# Returns the box of an instance's pin in die units, as x1 y1 x2 y2.
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Places a new diode on a net with its lower left corner at x y, and
# returns it.
proc add_diode {name master net x y} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return $diode
}

proc macro_diodes {diode_name halo_um} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_name]
  if {$master eq "NULL"} {
    utl::error FLW 180 "no master $diode_name"
  }
  set dbu    [$block getDbUnitsPerMicron]
  set halo   [expr {round($halo_um * $dbu)}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set index  0
  set inputs 0
  set sinks  0

  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set mbox [$macro getBBox]
    set mx1 [$mbox xMin]
    set my1 [$mbox yMin]
    set mx2 [$mbox xMax]
    set my2 [$mbox yMax]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        # under the pin, on the far side of the halo from the edge that
        # the pin lies on
        lassign [pin_box $iterm] px1 py1 px2 py2
        set cx [expr {($px1 + $px2) / 2}]
        set cy [expr {($py1 + $py2) / 2}]
        set edges [list \
          [list [expr {$cy - $my1}] south] \
          [list [expr {$my2 - $cy}] north] \
          [list [expr {$cx - $mx1}] west] \
          [list [expr {$mx2 - $cx}] east]]
        set side [lindex [lsort -integer -index 0 $edges] 0 1]
        switch $side {
          south { set x [expr {$cx - $width / 2}]; set y [expr {$my1 - $halo - $height}] }
          north { set x [expr {$cx - $width / 2}]; set y [expr {$my2 + $halo}] }
          west  { set x [expr {$mx1 - $halo - $width}]; set y [expr {$cy - $height / 2}] }
          east  { set x [expr {$mx2 + $halo}]; set y [expr {$cy - $height / 2}] }
        }
        add_diode macro_diode_$index $master $net $x $y
        incr index
        incr inputs
      } elseif {$io eq "OUTPUT"} {
        # beside each gate on the net
        foreach sink [$net getITerms] {
          set inst [$sink getInst]
          if {$inst eq $macro || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
              || [[$sink getMTerm] getIoType] ne "INPUT"
              || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            continue
          }
          lassign [$inst getLocation] x y
          add_diode macro_diode_$index $master $net [expr {$x + [[$inst getMaster] getWidth]}] $y
          incr index
          incr sinks
        }
      }
    }
  }
  utl::info FLW 181 "$index diodes: $inputs beside memory inputs, $sinks beside gates that memories drive"
  return $index
}
