# ------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan targets
# ------------------------------------------------------------------

source flow/config.tcl

if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
} else {
  set database $build_dir/5_dpl.odb
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set passed 0
set failed 0
set open   0

# Known misses stand in the project's list of open items (tb/pending or
# signoff/pending) as floorplan_ITEM, with the figure and reason after
# the key.
set pending [dict create]
foreach list_file {tb/pending signoff/pending} {
  if {![file exists $list_file]} {
    continue
  }
  set channel [open $list_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

# Runs one check. Its body returns the detail line or raises an error
# that starts with FAIL. Any other error means the item could not be
# checked, which fails even when the item is pending.
proc item {name body} {
  global passed failed open pending
  if {[catch {uplevel 1 $body} detail]} {
    if {[string match "FAIL*" $detail]} {
      set detail [string trim [string range $detail 4 end]]
      if {[dict exists $pending $name]} {
        puts [format "OPEN  %-22s %s (pending: %s)" $name $detail [dict get $pending $name]]
        incr open
        return
      }
    } else {
      set detail "could not check: $detail"
    }
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failed
  } elseif {[dict exists $pending $name]} {
    puts [format "FAIL  %-22s %s, but the open items still list it" $name $detail]
    incr failed
  } else {
    puts [format "PASS  %-22s %s" $name $detail]
    incr passed
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

set target_utilization  53.0
set utilization_margin  2.0
set corner_size         300.0
set south_row_y         340.0
set filter_max_density  60.0
set minimum_gap         40.0
set top_signal_layer    Metal5
set top_supply_layer    TopMetal2
set lowest_supply_layer TopMetal1

# pad side of every signal port
set port_side {
  fe_clk west  fe_i_0 west  fe_i_1 west  fe_q_0 west  fe_q_1 west
  spi_sck north  spi_cs_n north  spi_mosi north  spi_miso north  irq north
  clk east  rst_n east
  test_mode south  scan_en south
  scan_in_0 south  scan_in_1 south  scan_in_2 south  scan_in_3 south
  scan_out_0 south  scan_out_1 south  scan_out_2 south  scan_out_3 south
}

# supply pads per side: VDD VSS IOVDD IOVSS
set supply_count {
  north {2 2 2 2}
  south {2 2 3 3}
  west  {1 1 2 2}
  east  {1 1 2 2}
}

# core-relative placement of every macro
#   kind      index  row           orientation
set macro_table {
  power     0      north         R0
  coherent  0      north         R0
  coherent  1      north         R0
  power     1      north         R0
  power     2      south         MX
  coherent  2      south         MX
  coherent  3      south         MX
  power     3      south         MX
  sample    0      sample_upper  R0
  sample    1      sample_upper  R0
  sample    2      sample_lower  MX
  sample    3      sample_lower  MX
}

puts "Floorplan check of $database"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

# The target is the starting utilization: the scan-inserted cells and
# the macros, as the scan stage's database holds them, before placement
# adds ties and repair buffers. The placed figure is given beside it.
proc utilization_of {block} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]
              && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
              && ![string match *decap* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

if {[info exists ::env(FLOORPLAN_START_DB)]} {
  set start_database $::env(FLOORPLAN_START_DB)
} else {
  set start_database $build_dir/3_scan.odb
}

item utilization {
  if {![file exists $start_database]} {
    error "FAIL $start_database is missing"
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $start_database
  set start_block [[$start_db getChip] getBlock]
  lassign [utilization_of $start_block] cell_area macro_area
  lassign [utilization_of $block] placed_cells placed_macros
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set placed  [expr {100.0 * ($placed_cells + $placed_macros) / $core_area}]
  set detail [format "starting %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f%% +/- %.0f), placed %.1f%%" \
    $percent $cell_area $macro_area $core_area $target_utilization $utilization_margin $placed]
  if {abs($percent - $target_utilization) > $utilization_margin} {
    error "FAIL $detail"
  }
  set detail
}


# ------------------------------------------------------------------
# Kept corner
# ------------------------------------------------------------------

set corner_x1 [expr {[$core xMax] - round($corner_size * $dbu)}]
set corner_y1 [$core yMin]
set corner_x2 [$core xMax]
set corner_y2 [expr {[$core yMin] + round($corner_size * $dbu)}]
set lowest_supply_level [[$tech findLayer $lowest_supply_layer] getRoutingLevel]

item corner_setting {
  if {$kept_corner < $corner_size} {
    error "FAIL the flow keeps only $kept_corner um"
  }
  format "flow keeps %.0f x %.0f um" $kept_corner $kept_corner
}

item corner_cells {
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside] > 0} {
    error "FAIL [llength $inside] placed there, first [lindex $inside 0]"
  }
  format "no instance in (%.2f %.2f) (%.2f %.2f)" \
    [um $corner_x1] [um $corner_y1] [um $corner_x2] [um $corner_y2]
}

item corner_rows {
  set inside 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
      incr inside
    }
  }
  if {$inside > 0} {
    error "FAIL $inside rows reach into it"
  }
  format "no row"
}

item corner_blockage {
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $corner_x1 && [$box yMin] <= $corner_y1
        && [$box xMax] >= $corner_x2 && [$box yMax] >= $corner_y2} {
      set covered 1
    }
  }
  if {!$covered} {
    error "FAIL no hard placement blockage covers it"
  }
  format "hard placement blockage"
}

item corner_obstructions {
  set missing {}
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} {
      continue
    }
    # a via layer counts as the level of the metal below it
    set level [$layer getRoutingLevel]
    if {$type eq "CUT"} {
      if {[[$layer getLowerLayer] getType] ne "ROUTING"} {
        continue
      }
      set level [[$layer getLowerLayer] getRoutingLevel]
    }
    if {$level >= $lowest_supply_level} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $corner_x1 && [$box yMin] <= $corner_y1
          && [$box xMax] >= $corner_x2 && [$box yMax] >= $corner_y2} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing [$layer getName]
    }
  }
  if {[llength $missing] > 0} {
    error "FAIL not obstructed on $missing"
  }
  format "obstructed from Metal1 to TopVia1"
}

item corner_shapes {
  set found {}

  # supply straps, rails and vias
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < $lowest_supply_level && [overlaps $shape $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
          lappend found "[$net getName] supply shape"
        }
      }
    }
  }

  # signal wiring
  set shape_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator getNextPath $path]} {
      while {[$shape_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level < $lowest_supply_level && [overlaps $shape $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
          lappend found "[$net getName] wire"
        }
      }
    }
  }

  # fill and port pins
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[[$fill getTechLayer] getRoutingLevel] < $lowest_supply_level
        && [overlaps $rect $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
      lappend found "fill"
    }
  }
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box $corner_x1 $corner_y1 $corner_x2 $corner_y2]} {
          lappend found "[$port getName] pin"
        }
      }
    }
  }

  if {[llength $found] > 0} {
    error "FAIL [llength $found] found below $lowest_supply_layer, first [lindex $found 0]"
  }
  format "nothing below %s" $lowest_supply_layer
}

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------

proc pad_side {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set distance [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

item signal_pad_sides {
  set wrong {}
  foreach {port side} $port_side {
    set inst [$block findInst u_pad_$port]
    if {$inst eq "NULL"} {
      lappend wrong "u_pad_$port missing"
    } elseif {![$inst isPlaced]} {
      lappend wrong "u_pad_$port unplaced"
    } elseif {[pad_side $inst] ne $side} {
      lappend wrong "u_pad_$port on [pad_side $inst], not $side"
    }
  }
  if {[llength $wrong] > 0} {
    error "FAIL [join $wrong {, }]"
  }
  format "%d signal pads on their sides" [expr {[llength $port_side] / 2}]
}

item supply_pad_sides {
  set masters {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
  set count [dict create]
  foreach inst [$block getInsts] {
    set index [lsearch $masters [[$inst getMaster] getName]]
    if {$index >= 0 && [$inst isPlaced]} {
      dict incr count [pad_side $inst],$index
    }
  }
  set wrong {}
  foreach {side expected} $supply_count {
    set found {}
    foreach index {0 1 2 3} {
      lappend found [expr {[dict exists $count $side,$index] ? [dict get $count $side,$index] : 0}]
    }
    if {$found ne $expected} {
      lappend wrong "$side has $found, not $expected"
    }
  }
  if {[llength $wrong] > 0} {
    error "FAIL [join $wrong {, }]"
  }
  format "VDD VSS IOVDD IOVSS per side as planned"
}

item pad_spacing {
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [[$inst getMaster] getType] ni {PAD_SPACER}} {
      lappend pads $inst
    }
  }
  set touching {}
  foreach inst $pads {
    if {![string match *IOPad*V* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $pads {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax]
          && [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
        lappend touching "[$inst getName]/[$other getName]"
      }
    }
  }
  if {[llength $touching] > 0} {
    error "FAIL supply pads abut [join $touching {, }]"
  }
  format "%d pads, every supply pad apart from its neighbours" [llength $pads]
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Synthesis flattens the wrappers, so a memory is known by its master
# and by the one index in its name that tells the four apart.
proc macro {kind index} {
  global macro_index sample_master coherent_master power_master
  if {![info exists macro_index($kind)]} {
    set master [set ${kind}_master]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend found $inst
      }
    }
    set numbers [lmap inst $found {regexp -all -inline {\d+} [$inst getName]}]
    for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
      set values [lmap list $numbers {lindex $list $i}]
      if {[llength $values] == 4 && [lsort -integer -unique $values] eq {0 1 2 3}} {
        set macro_index($kind) [dict create]
        foreach inst $found value $values {
          dict set macro_index($kind) $value $inst
        }
        break
      }
    }
    if {![info exists macro_index($kind)]} {
      error "the instances of $master are not numbered 0 to 3"
    }
  }
  return [dict get $macro_index($kind) $index]
}

item macro_orientation {
  set wrong {}
  foreach {kind index row orientation} $macro_table {
    set inst [macro $kind $index]
    if {[$inst getOrient] ne $orientation} {
      lappend wrong "$kind $index is [$inst getOrient], not $orientation"
    }
  }
  if {[llength $wrong] > 0} {
    error "FAIL [join $wrong {, }]"
  }
  format "north row and upper samples R0, south row and lower samples MX"
}

item macro_rows {
  set wrong {}
  foreach {kind index row orientation} $macro_table {
    set inst [macro $kind $index]
    set box [$inst getBBox]
    set low  [um [expr {[$box yMin] - [$core yMin]}]]
    set high [um [expr {[$box yMax] - [$core yMin]}]]
    switch $row {
      north        { set good [expr {[$box yMax] == [$core yMax]}] }
      south        { set good [expr {abs($low - $south_row_y) < 1.0}] }
      sample_upper { set good [expr {$low >= 211.0 - 0.5 && $high <= 330.0 + 0.5}] }
      sample_lower { set good [expr {$low >= 0.0 && $high <= 119.0 + 0.5}] }
    }
    if {!$good} {
      lappend wrong [format "%s %d at %.2f to %.2f" $kind $index $low $high]
    }
  }
  if {[llength $wrong] > 0} {
    error "FAIL [join $wrong {, }]"
  }
  format "north flush with the top, south at %.0f, samples at 211 and 0" $south_row_y
}

item macro_order {
  set order {
    north        {power 0 coherent 0 coherent 1 power 1}
    south        {power 2 coherent 2 coherent 3 power 3}
    sample_upper {sample 0 sample 1}
    sample_lower {sample 2 sample 3}
  }
  set wrong {}
  set narrowest 1e9
  foreach {row members} $order {
    set previous ""
    foreach {kind index} $members {
      set inst [macro $kind $index]
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        set narrowest [expr {min($narrowest, $gap)}]
        if {$gap < $minimum_gap} {
          lappend wrong [format "%s %d is %.2f um from its west neighbour" $kind $index $gap]
        }
      }
      set previous $inst
    }
  }
  if {[llength $wrong] > 0} {
    error "FAIL [join $wrong {, }]"
  }
  format "west to east as planned, narrowest gap %.2f um" $narrowest
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

item signal_layers {
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  lassign [split $signal_layers -] lowest highest
  if {[[$tech findLayer $lowest] getRoutingLevel] < 1
      || [[$tech findLayer $highest] getRoutingLevel] != $top_level} {
    error "FAIL the flow routes signals on $signal_layers"
  }
  if {[$block getMaxRoutingLayer] > $top_level} {
    error "FAIL the database allows signals up to level [$block getMaxRoutingLayer]"
  }
  foreach layer $track_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
      error "FAIL $layer has no tracks"
    }
    set pitch_x [um [lindex [$grid getGridPatternX 0] 2]]
    set pitch_y [um [lindex [$grid getGridPatternY 0] 2]]
    if {$pitch_x != $track_pitch_x || $pitch_y != $track_pitch_y} {
      error "FAIL $layer tracks are $pitch_x x $pitch_y um"
    }
  }
  # Supply ports stand on their pads' TopMetal2 rails, signal ports
  # on the signal layers.
  foreach port [$block getBTerms] {
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply && [$layer getName] ne $top_supply_layer} {
          error "FAIL supply port [$port getName] has a pin on [$layer getName], not $top_supply_layer"
        }
        if {!$supply && [$layer getRoutingLevel] > $top_level} {
          error "FAIL port [$port getName] has a pin on [$layer getName]"
        }
      }
    }
  }
  set shape_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    $shape_iterator begin $wire
    while {[$shape_iterator getNextPath $path]} {
      while {[$shape_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
          error "FAIL net [$net getName] is wired on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  format "signals on %s, signal ports and wires up to %s, supply ports on %s, tracks %.2f x %.2f um" \
    $signal_layers $top_signal_layer $top_supply_layer $track_pitch_x $track_pitch_y
}

# ------------------------------------------------------------------
# Matched filter region
# ------------------------------------------------------------------

item filter_region {
  set region [$block findRegion matched_filter]
  if {$region eq "NULL"} {
    error "FAIL no region named matched_filter"
  }
  if {$filter_density * 100.0 > $filter_max_density} {
    error "FAIL the flow sizes it for [expr {$filter_density * 100}]%"
  }
  set box [lindex [$region getBoundaries] 0]
  set region_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isCore] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      set cell_area [expr {$cell_area + [um [$cell getDX]] * [um [$cell getDY]]}]
    }
  }
  set density [expr {100.0 * $cell_area / $region_area}]
  set detail [format "%.1f%% of %.0f x %.0f um" $density [um [$box getDX]] [um [$box getDY]]]
  if {$density > $filter_max_density} {
    error "FAIL $detail, above $filter_max_density%"
  }
  set detail
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$open > 0} {
  puts "open, as listed in the open items: $open"
}
puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
