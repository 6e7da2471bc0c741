# ------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair after the tree
# ------------------------------------------------------------------

source flow/config.tcl
source flow/repair_lib.tcl
source flow/pad_nets.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/6_chains.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_flow_rc
set_dont_use $dont_use_cells
keep_pad_nets
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------

# The tree builder puts macros on a tree of their own and clocks them
# early. Their clock pins are taken off before the tree is built and
# get a buffer beside the nearest leaf afterwards, so that they arrive
# with the registers.
set memory_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match *CLK [[$iterm getMTerm] getName]] && $net ne "NULL"} {
      dict lappend memory_clock_pins $inst [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------
# Regional roots
# ------------------------------------------------------------------

# The builder's tree over registers spread across the core zigzags
# between its branch points. In route-12 the free registers' single tree
# reached its west leaves 0.99 ns after its east ones, and a leaf of
# bank 2 hung 760 um from its branch point. The registers of the free
# tree and of each bank are therefore split into regions of neighbours
# (k-means on their places), each with a root buffer at its centre. The
# builder then makes one compact tree per region and a short tree from
# the pad or the bank's clock gate to the region roots, and the regions
# are balanced against each other at their roots below.
set free_region_count 8
set bank_region_count 3

# k-means on register places, started from points spread in x.
# points: list of {item x y}. Returns the centres and the members.
proc region_split {points count} {
  set sorted [lsort -real -index 1 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {int(($k + 0.5) * [llength $sorted] / $count)}]
    lassign [lindex $sorted $index] unused x y
    lappend centres [list $x $y]
  }
  for {set iteration 0} {$iteration < 100} {incr iteration} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point item x y
      set best 0
      set best_distance -1
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} {
        lappend moved [lindex $centres $k]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [list $centres $members]
}

# Moves the register clock pins of a net onto region roots. Returns the
# region root buffers.
proc make_regions {net_name count label} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set source [$block findNet $net_name]
  if {$source eq "NULL"} {
    utl::error FLW 35 "no clock net $net_name"
  }
  set points {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      lassign [$inst getLocation] x y
      lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  lassign [region_split $points $count] centres members
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set roots {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $k] cx cy
    set buffer [odb::dbInst_create $block $master clkbuf_region_${label}_$k]
    set net    [odb::dbNet_create $block clk_region_${label}_$k]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {int($cx * $dbu)}] [expr {int($cy * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend roots $buffer
    utl::info FLW 34 [format "region %s %d: %d registers around (%.0f, %.0f) um" \
      $label $k [llength $group] $cx $cy]
  }
  return $roots
}

set region_roots [make_regions clk_core $free_region_count free]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    regsub {^.*g_bank\\?\[(\d+)\\?\].*$} [$inst getName] {bank\1} label
    lappend region_roots {*}[make_regions [$gated getName] $bank_region_count $label]
  }
}
global_connect
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so leaf
# clusters hold at most 8 sinks.
set clock_buffers       {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cluster_size        8
set cluster_diameter    60
set buffer_distance     100

clock_tree_synthesis \
  -buf_list                     $clock_buffers \
  -root_buf                     sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size         $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers     $buffer_distance

# Leaf buffers are those that drive register clock pins. Each one is
# listed under the net at the top of its branch.
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set leaf 0
  foreach load [$output getITerms] {
    if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"
         && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict lappend leaves [$net getName] $inst
}

set memory_count 0
dict for {memory pins} $memory_clock_pins {
  lassign [lindex $pins 0] first_pin root_name
  set pin_box [$first_pin getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![dict exists $leaves $root_name]} {
    utl::error FLW 30 "no leaf buffer under $root_name for [$memory getName]"
  }

  set nearest  NULL
  set distance 0
  foreach leaf [dict get $leaves $root_name] {
    set box [$leaf getBBox]
    set span [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$nearest eq "NULL" || $span < $distance} {
      set nearest  $leaf
      set distance $span
    }
  }

  set name   clkbuf_memory_$memory_count
  incr memory_count
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 31 [format "%s clocked beside %s, %.0f um away" \
    [$memory getName] [$nearest getName] [expr {$distance / double($dbu)}]]
}
global_connect

# ------------------------------------------------------------------
# Gated and free branches
# ------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree exists.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
estimate_parasitics -placement

# Returns the first cell above a clock pin that is not a tree buffer:
# the clock pad, a bank clock gate or a test clock mux.
proc branch_top {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Puts buffers ahead of a branch's root buffer until the branch's mean
# arrival comes within 40 ps of the reference pins' mean.
proc delay_branch {name root pins reference} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  for {set count 0} {$count < 12} {incr count} {
    set gap [expr {[mean_arrival $reference] - [mean_arrival $pins]}]
    utl::info FLW 32 [format "%s branch arrives %.3f ns early" $name $gap]
    if {$gap < 0.04} {
      return
    }
    set input  [$root findITerm A]
    set source [$input getNet]
    set delay  [odb::dbInst_create $block $master clkbuf_${name}_delay_$count]
    set net    [odb::dbNet_create $block clk_${name}_delay_$count]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    $input connect $net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set top [branch_top [$inst findITerm CLK]]
  if {$top ne "NULL"} {
    dict lappend groups [[$top getMaster] getName] $top \
      [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  }
}
set free_pins  {}
set gated_pins {}
set mux_pins   [dict create]
dict for {master entries} $groups {
  foreach {top pin} $entries {
    switch -glob $master {
      sg13g2_IOPad* { lappend free_pins $pin }
      sg13g2_slgcp* { lappend gated_pins $pin }
      sg13g2_mux2*  { dict lappend mux_pins $top $pin }
    }
  }
}

# Region balance on the global route. The placement estimate is off by
# a different amount in each tree (0.01 to 0.48 ns against route-10's
# sign-off SPEF), while the global route with the route stage's layers
# is off by a near constant (record runs/clock_tree.rst). Each region's
# median arrival at the slow corner is read on a global route, and every
# region gets buffers at its root until it comes within half a buffer's
# delay of the latest region: two rounds, each on a new global route. A
# third round pads early register groups at their drivers, and a fourth
# global route reports the result.
proc region_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match clkbuf_region_* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc median_arrival {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc delay_root {root count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set name   [$root getName]
  for {set index 0} {$index < $count} {incr index} {
    set number 0
    while {[$block findInst ${name}_delay_$number] ne "NULL"} {
      incr number
    }
    set input  [$root findITerm A]
    set source [$input getNet]
    set delay  [odb::dbInst_create $block $master ${name}_delay_$number]
    set net    [odb::dbNet_create $block ${name}_delay_net_$number]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    $input connect $net
    $delay setLocation {*}[$root getLocation]
    $delay setPlacementStatus PLACED
  }
}

set region_pins [dict create]
foreach pin [concat $free_pins $gated_pins] {
  set root [region_of $pin]
  if {$root ne "NULL"} {
    dict lappend region_pins [$root getName] $pin
  }
}

set stage_delay 0.105
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

# Register clock pins grouped by the cell that drives them
proc pins_by_driver {pins} {
  set groups [dict create]
  foreach pin $pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

# The global routes here serve only to read arrivals, so a few
# overflowing cells in the unrepaired placement are allowed.
detailed_placement
set all_pins [concat $free_pins $gated_pins]
for {set round 1} {$round <= 4} {incr round} {
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set medians [dict create]
  dict for {name pins} $region_pins {
    dict set medians $name [median_arrival $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values $medians]]
  set low    [tcl::mathfunc::min {*}[dict values $medians]]
  set arrivals [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
  utl::info FLW 36 [format "tree round %d: region medians %.3f to %.3f ns, clock pins %.3f to %.3f ns (median %.3f) on the global route" \
    $round $low $target [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
  if {$round <= 2} {
    # Regions against the latest region
    dict for {name median} $medians {
      set count [expr {int(($target - $median) / $stage_delay + 0.5)}]
      utl::info FLW 37 [format "%s: median %.3f ns, %d buffers" $name $median $count]
      if {$count > 0} {
        delay_root [$block findInst $name] $count
      }
    }
  } elseif {$round == 3} {
    # The builder hangs some registers on a branch one level above the
    # leaves, about one buffer early. Each driver's registers whose
    # median arrives more than 0.08 ns before all pins' median get a
    # buffer of their own in front of them.
    set overall [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set early [dict create]
    dict for {driver pins} [pins_by_driver $all_pins] {
      dict set early $driver [list [median_arrival $pins] $pins]
    }
    # The resizer edits only with the placement estimate loaded.
    estimate_parasitics -placement
    set padded 0
    dict for {driver entry} $early {
      lassign $entry median pins
      set count [expr {int(($overall - $median) / $stage_delay + 0.5)}]
      if {$overall - $median < 0.08 || $count < 1} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
          -buffer_name clkbuf_leaf_delay_$padded -net_name clk_leaf_delay_$padded
        # The net takes a number after the name given, so it is found
        # from the registers' pins.
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        incr padded
      }
    }
    utl::info FLW 38 "$padded buffers in front of early register groups"
  } else {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# In test mode the fe_clk and spi_sck trees hang on clk behind their
# muxes, beside the clock gates, and end about 0.6 ns before the rest.
# Their chains then break hold in shift, so each mux branch is delayed
# to the registers' mean with test mode set for the measurement.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
dict for {mux pins} $mux_pins {
  set loads {}
  foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    utl::error FLW 33 "[$mux getName] drives [llength $loads] cells, not one tree root"
  }
  regsub {^.*\.u_(\w+)_clock_mux.*$} [$mux getName] {\1} name
  delay_branch $name [lindex $loads 0] $pins [concat $free_pins $gated_pins]
}
set_case_analysis 0 [get_ports test_mode]
global_connect
detailed_placement

# ------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------

# Shift paths run from Q straight to the next SCD and from the scan
# inputs, and their hold is repaired with the shift paths timed.
time_scan_paths
estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow

repair_design -slew_margin 20 -cap_margin 20
repair_setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow
report_clock_latency -clocks clk -scenes fast
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/7_cts.odb
