# ------------------------------------------------------------------
# place.tcl    Global placement with the matched filter region
# ------------------------------------------------------------------

source flow/config.tcl
source flow/spares.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/4_pdn.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# A warning while the constraints are read means that an object they
# name is missing, and such a constraint silently matches nothing.
foreach sdc $sdc_files {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR} $messages]} {
    utl::error FLW 10 "$sdc names objects that are not in the design"
  }
}

# Scan inputs stay unconnected until the chains are stitched after
# placement, so pins without a net are left out. Every other endpoint
# must have a constraint.
set unconnected_pins [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      dict set unconnected_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::redirectStringEnd]
set unconstrained 0
foreach line [split $messages \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![dict exists $unconnected_pins $pin]} {
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  utl::error FLW 11 "$unconstrained endpoints have no constraint"
}

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, and the high one holds
# about 3,800 pins (reset pins of flops without a reset, SRAM masks and
# delay pins), far beyond the slew limit. Each pin gets a tie of its own
# here, ahead of the region sizing, so the filter's ties count in it.
#
# The VERSION ties are kept whole, one to a bit, for a metal-only change.
foreach inst [$block getInsts] {
  if {[string match *u_id_version.u_bit* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# ------------------------------------------------------------------
# Matched filter region
# ------------------------------------------------------------------

# Synthesis keeps names only on registers, so the filter is its named
# registers plus every gate whose outputs feed nothing but the filter
# (its adder trees and sign multipliers).
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $register] 1
}

set filter [dict create]
foreach inst [$block getInsts] {
  foreach pattern $filter_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set filter $inst 1
    }
  }
}
if {[dict size $filter] == 0} {
  utl::error FLW 12 "no cell matches the matched filter patterns $filter_patterns"
}

set pending [dict keys $filter]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[dict exists $filter $gate] || [dict exists $registers $gate]
        || [[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} {
      continue
    }
    set inside 1
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set inside 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $filter [$load getInst]]} {
          set inside 0
          break
        }
      }
    }
    if {$inside} {
      dict set filter $gate 1
      lappend pending $gate
    }
  }
}

set filter_area 0.0
foreach inst [dict keys $filter] {
  set master [$inst getMaster]
  set filter_area [expr {$filter_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The region is 1400 um wide and as tall as 60% density needs, in whole
# rows and sites, centred in the middle band and clear of the 100 um
# accumulator bands at the pins of both macro rows.
set core        [$block getCoreArea]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top   [$core yMin]
set north_low   [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] < $core_middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_low [expr {min($north_low, [$box yMin])}]
    }
  }
}
set accumulator_band 100.0
set band_low    [expr {($south_top - [$core yMin]) / double($dbu) + $accumulator_band}]
set band_high   [expr {($north_low - [$core yMin]) / double($dbu) - $accumulator_band}]

set site_width    [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set region_width  [expr {ceil(1400.0 / $site_width) * $site_width}]

# Repair buffers that land inside join the filter's group, and the
# clock tree and hold repair add more (895 cells at the repair stage of
# run r21), so the region is sized for 40% more cell area than the
# filter has now.
set filter_growth 1.40
set region_rows   [expr {int(ceil($filter_area * $filter_growth / $filter_density / $region_width / $row_height))}]
set region_height [expr {$region_rows * $row_height}]
if {$region_height > $band_high - $band_low} {
  utl::error FLW 13 [format "matched filter needs %.0f um of height, the band has %.0f" \
    $region_height [expr {$band_high - $band_low}]]
}
set first_column [expr {round(([$core dx] / double($dbu) - $region_width) / 2 / $site_width)}]
set first_row    [expr {round(($band_low + $band_high - $region_height) / 2 / $row_height)}]
set region_x1    [expr {$core_x + $first_column * $site_width}]
set region_y1    [expr {$core_y + $first_row * $row_height}]
set region_x2    [expr {$region_x1 + $region_width}]
set region_y2    [expr {$region_y1 + $region_height}]
utl::info FLW 14 [format "matched filter: %d cells, %.0f um2, region (%.1f %.1f) (%.1f %.1f)" \
  [dict size $filter] $filter_area $region_x1 $region_y1 $region_x2 $region_y2]

set region [odb::dbRegion_create $block matched_filter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round($region_x1 * $dbu)}] [expr {round($region_y1 * $dbu)}] \
  [expr {round($region_x2 * $dbu)}] [expr {round($region_y2 * $dbu)}]
set group [odb::dbGroup_create $region matched_filter]
foreach inst [dict keys $filter] {
  $group addInst $inst
}

# ------------------------------------------------------------------
# Spare groups on the grid
# ------------------------------------------------------------------

# Spares stay out of the filter's region. Fixed cells inside it made
# global placement count 91,678 um2 of blocked area for four groups of
# 1,132 um2, which left the region at 69% and legalization without a
# site for its cells (DPL-0017).
set region_box [lmap value [list $region_x1 $region_y1 $region_x2 $region_y2] {
  expr {round($value * $dbu)}}]
set grid_groups [spare_place_grid $block $region_box]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Timing-driven placement only weights the nets here. Buffers that it
# keeps join no group, land inside the filter's fence and are pushed
# out by legalization, so none is kept and the repair stage buffers.
set place_density 0.60
global_placement \
  -density $place_density \
  -routability_driven \
  -timing_driven \
  -keep_resize_below_overflow 0

# ------------------------------------------------------------------
# Spare groups beside the control units
# ------------------------------------------------------------------

set unit_groups [spare_place_units $block $region_box]
spare_version_partners $block
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
utl::info FLW 16 "spares: $grid_groups groups on the grid, $unit_groups beside control units, $spare_cells cells"

# ------------------------------------------------------------------
# Supply check
# ------------------------------------------------------------------

global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  utl::error FLW 15 "$floating supply pins have no net"
}

# ------------------------------------------------------------------
# Report and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/5_gpl.odb
