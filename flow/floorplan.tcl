# ------------------------------------------------------------------
# floorplan.tcl    Die, pad ring, macros, rows and keep-outs
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

foreach lef $lef_files {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------

# From each die edge inwards: 70 um seal ring, 70 um bond pad, the
# 180 um pad cell and a 50 um band for the core ring, so the core
# starts 370 um in on the site grid. The core is 2400 um wide for the
# south macro row and about as tall as 53% utilization needs: 320 rows
# (1209.6 um) start at 52.8% with the scan-inserted cells, so the die is
# 3140.16 x 1950.48 um.
set core_x        370.08
set core_y        [expr {98 * $row_height}]
set core_height   [expr {$core_rows * $row_height}]
set die_width     [expr {2 * $core_x + $core_width}]
set die_height    [expr {2 * $core_y + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site      $site

# The site is 0.48 x 3.78 um, so these tracks line up with the cell pins.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------
# Pad supplies
# ------------------------------------------------------------------

# Cells and memories are connected with the power grid, after scan
# replacement, which crashes on flops that already have supply nets.
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------

# Every pad gets its own 120 um slot, so at least 40 um of I/O filler
# separates two pads. The supply pads break the kit's rules where they
# abut another pad.
set pad_offset    140.0
set pad_pitch     120.0
set pad_width     80.0

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_cornerSite \
  -offset          $pad_offset

# west to east
set pads(IO_NORTH) {
  iovdd_north0 iovss_north0 spi_sck spi_cs_n spi_mosi
  vdd_north0 vss_north0 vdd_north1 vss_north1
  spi_miso irq iovdd_north1 iovss_north1
}
set pads(IO_SOUTH) {
  iovdd_south0 iovss_south0 test_mode scan_en
  scan_in_0 scan_in_1 scan_in_2 scan_in_3
  vdd_south0 vss_south0 vdd_south1 vss_south1
  iovdd_south1 iovss_south1
  scan_out_0 scan_out_1 scan_out_2 scan_out_3
  iovdd_south2 iovss_south2
}

# south to north
set pads(IO_WEST) {
  iovdd_west0 iovss_west0 fe_q_1 fe_q_0
  vdd_west0 vss_west0
  fe_clk fe_i_1 fe_i_0 iovdd_west1 iovss_west1
}
set pads(IO_EAST) {
  iovdd_east0 iovss_east0 vdd_east0 clk rst_n vss_east0 iovdd_east1 iovss_east1
}

# Each side's pads are centred on that side.
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  if {$row eq "IO_NORTH" || $row eq "IO_SOUTH"} {
    set middle [expr {$die_width / 2}]
  } else {
    set middle [expr {$die_height / 2}]
  }
  set count [llength $pads($row)]
  set start [expr {$middle - $count * $pad_pitch / 2 + ($pad_pitch - $pad_width) / 2}]
  foreach name $pads($row) {
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      utl::error FLW 1 "pad u_pad_$name is not in the netlist"
    }
    place_pad -row $row -location $start [$inst getName]
    set start [expr {$start + $pad_pitch}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    utl::error FLW 2 "pad [$inst getName] has no slot in the ring"
  }
}

place_corners $io_corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row {*}$io_fillers
}

# Connected before the ring is joined by abutment, which would
# otherwise give the pad supplies nets of its own.
global_connect
connect_by_abutment
remove_io_rows

# Each port sits on the bond pin of its pad. The pin is drawn on Metal5,
# the top signal layer, because place_io_terminals would take TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach port [$block getBTerms] {
  set bond_pin NULL
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set bond_pin $iterm
    }
  }
  if {$bond_pin eq "NULL"} {
    utl::error FLW 6 "port [$port getName] reaches no pad"
  }
  set box [$bond_pin getBBox]
  set port_pin [odb::dbBPin_create $port]
  odb::dbBox_create $port_pin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $port_pin setPlacementStatus FIRM
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Synthesis flattens the wrappers, so each memory is told apart by the
# one index in its name that differs between the memories of a master
# (the sample memory number or the bank number).
proc macros_by_index {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    utl::error FLW 3 "expected 4 instances of $master, found [llength $found]"
  }

  set numbers {}
  foreach inst $found {
    lappend numbers [regexp -all -inline {\d+} [$inst getName]]
  }
  set position -1
  for {set i 0} {$i < [llength [lindex $numbers 0]]} {incr i} {
    if {[llength [lsort -unique [lmap list $numbers {lindex $list $i}]]] == 4} {
      set position $i
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 4 "no index tells the instances of $master apart"
  }

  set result [dict create]
  foreach inst $found list $numbers {
    dict set result [lindex $list $position] $inst
  }
  if {[lsort -integer [dict keys $result]] ne {0 1 2 3}} {
    utl::error FLW 5 "instances of $master are not numbered 0 to 3"
  }
  return $result
}

set macro_inst(sample)   [macros_by_index $block $sample_master]
set macro_inst(coherent) [macros_by_index $block $coherent_master]
set macro_inst(power)    [macros_by_index $block $power_master]

# Core-relative lower-left corners. Banks 0 and 1 use the north row,
# banks 2 and 3 the south row, and every row faces its pins to the
# middle band. Coherent 2 and 3 leave 80 um between them for the
# replay path, and the sample block is centred under that gap. The two
# sample rows face their pins into one channel, which holds the read
# registers and both rows' pin escapes: at 62 um (run route-3) its
# horizontal tracks ran out and the detailed router took nets of the
# sample store round the lower memories (2,716 um of wire for an 876 um
# span, at 709 fF). The upper samples therefore sit 30 um higher, which
# leaves 92 um for that channel and only the halo to the south row.
set macro_plan {
  power     0      0.00   north    R0
  coherent  0    456.96   north    R0
  coherent  1   1239.84   north    R0
  power     1   1983.36   north    R0
  power     2      0.00   340.00   MX
  coherent  2    456.96   340.00   MX
  coherent  3   1239.84   340.00   MX
  power     3   1983.36   340.00   MX
  sample    0    395.04   211.00   R0
  sample    1   1219.68   211.00   R0
  sample    2    395.04     0.00   MX
  sample    3   1219.68     0.00   MX
}

foreach {kind index x y orientation} $macro_plan {
  set inst [dict get $macro_inst($kind) $index]
  if {$y eq "north"} {
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$core_height - $height}]
  }
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Every macro must lie in the core, on the manufacturing grid and clear
# of the others.
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] origin_x origin_y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 7 "macro [$inst getName] leaves the core"
  }
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    utl::error FLW 8 "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 9 "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Kept corner
# ------------------------------------------------------------------

# The process monitor takes the south-east core corner. Only TopMetal1
# and TopMetal2 may cross it, so it gets no rows, a placement blockage
# and an obstruction on every layer from Metal1 to TopVia1.
set corner_x1 [expr {$core_x + $core_width - $kept_corner}]
set corner_y1 $core_y
set corner_x2 [expr {$core_x + $core_width}]
set corner_y2 [expr {$core_y + $kept_corner}]

create_blockage -region [list $corner_x1 $corner_y1 $corner_x2 $corner_y2]

set tech [ord::get_db_tech]
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($corner_x1 * $dbu)}] [expr {round($corner_y1 * $dbu)}] \
    [expr {round($corner_x2 * $dbu)}] [expr {round($corner_y2 * $dbu)}]
}

# Rows that reach into the corner end at its west edge.
set corner_left [expr {round($corner_x1 * $dbu)}]
set corner_top  [expr {round($corner_y2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $corner_top || [$box xMax] <= $corner_left} {
    continue
  }
  set name      [$row getName]
  set row_site  [$row getSite]
  set origin    [$row getOrigin]
  set orient    [$row getOrient]
  set spacing   [$row getSpacing]
  set sites     [expr {($corner_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# ------------------------------------------------------------------
# Slivers
# ------------------------------------------------------------------

# A piece of row narrower than 30 um, in a gap between two macros'
# halos, can lie between the TopMetal1 straps of one net, which run
# every 30 um, so its rail of that net would hang free. The grid
# builder cannot mend that (PDN-0179 in the 40 um gaps of the south
# row, once the upper samples moved up and the rows below those gaps
# went). Such pieces get no cells.
set sliver_width [expr {round(30.0 * $dbu)}]
set slivers 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $sliver_width} {
    odb::dbRow_destroy $row
    incr slivers
  }
}
utl::info FLW 13 "$slivers row pieces narrower than 30 um removed"

# ------------------------------------------------------------------
# Report and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/2_floorplan.odb
