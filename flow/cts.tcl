# ------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair after the tree
# ------------------------------------------------------------------

source flow/config.tcl
source flow/repair_lib.tcl
source flow/pad_nets.tcl
source flow/clock_lib.tcl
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
# Clock pad driver
# ------------------------------------------------------------------

# The clk pad stands 1.36 mm east of the tree's root buffer, and alone
# it drove that wire with a 0.82 ns slew, which made the root buffer
# take 0.73 ns (slow corner, global route). An sg13g2_buf_16 at the
# core edge beside the pad drives the wire instead.
set pad      [$block findInst u_pad_clk]
set pad_pin  [$pad findITerm p2c]
set core_net [$pad_pin getNet]
set pad_net  [odb::dbNet_create $block clk_pad]
$pad_net setSigType CLOCK
$pad_pin disconnect
$pad_pin connect $pad_net
set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_pad_clk]
[$driver findITerm A] connect $pad_net
[$driver findITerm X] connect $core_net

set pin_box [$pad_pin getBBox]
set core    [$block getCoreArea]
set width   [[$driver getMaster] getWidth]
set height  [[$driver getMaster] getHeight]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
$driver setLocation $x $y
$driver setPlacementStatus PLACED
utl::info FLW 43 [format "clkbuf_pad_clk at (%.1f, %.1f) um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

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

# ------------------------------------------------------------------
# Leaf clusters
# ------------------------------------------------------------------

# The builder clusters sinks only on nets of about 200 registers or
# more, and on the smaller region nets of route-14 it hung 4 registers
# on a leaf sg13g2_buf_16 on average (1,050 leaf drivers for 4,276
# registers, 25 mW of the 29.6 mW clock network at the virus load). The
# leaves are therefore made here. Each region's registers are cut in two
# along the longer side of their box until a group holds at most 8 and
# spans at most 250 um (half perimeter), which splits only the few
# groups with a far register (578 um at most without it, against a
# median of 85 um). Each group gets an sg13g2_buf_2
# at its centre, which the sizing below makes larger only where its
# slew needs it. The builder then makes the tree from the region roots
# to these leaves alone.
set leaf_size 8
set leaf_span 250

proc leaf_split {points size span} {
  set count  [llength $points]
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$groups <= 1} {
    if {$count == 1 || $width + $height <= $span} {
      return [list $points]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set first  [expr {$groups / 2}]
  set cut    [expr {int(round(double($count) * $first / $groups))}]
  return [concat [leaf_split [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [leaf_split [lrange $sorted $cut end] $size $span]]
}

proc make_leaves {net_name label size} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set net   [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 39 "no clock net $net_name"
  }
  # Registers inside the matched filter's exclusive region and outside
  # it are clustered apart, and a leaf joins its registers' group, so
  # that legalising keeps it beside them.
  set points [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set box [$inst getBBox]
      dict lappend points [$inst getGroup] [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                                     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set index 0
  set registers 0
  dict for {region_group region_points} $points {
    incr registers [llength $region_points]
    foreach group [leaf_split $region_points $size $::leaf_span] {
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set buffer [odb::dbInst_create $block $master clkbuf_leaf_${label}_$index]
      set leaf   [odb::dbNet_create $block clk_leaf_${label}_$index]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation [expr {int($sx / [llength $group] * $dbu)}] [expr {int($sy / [llength $group] * $dbu)}]
      $buffer setPlacementStatus PLACED
      if {$region_group ne "NULL"} {
        $region_group addInst $buffer
      }
      incr index
    }
  }
  utl::info FLW 40 "$net_name: $registers registers on $index leaves"
  return $index
}

set tree_nets [list clk_core]
set leaf_count 0
foreach root $region_roots {
  set net_name [[[$root findITerm X] getNet] getName]
  regsub {^clk_region_} $net_name {} label
  incr leaf_count [make_leaves $net_name $label $leaf_size]
  lappend tree_nets $net_name
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp* $master]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[string match sg13g2_mux2* $master] && [string match *clock_mux* [$inst getName]]} {
    set net_name [[[$inst findITerm X] getNet] getName]
    regsub {^.*\.u_(\w+)_clock_mux.*$} [$inst getName] {\1} label
    incr leaf_count [make_leaves $net_name $label $leaf_size]
    lappend tree_nets $net_name
  }
}
utl::info FLW 41 "$leaf_count leaf buffers, tree nets: [llength $tree_nets]"
global_connect
legalize

# Left free, the pad driver ended beside the builder's root buffer,
# 1.2 mm west of the pad (trial cts-14), and drove that wire
# from the pad side no more. It is fixed once legal.
[$block findInst clkbuf_pad_clk] setPlacementStatus FIRM
estimate_parasitics -placement

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Branches from the region roots and bank clocks to the leaves
set clock_buffers       {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_buffers        {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set buffer_distance     100

clock_tree_synthesis \
  -clk_nets                 [join $tree_nets " "] \
  -buf_list                 $tree_buffers \
  -root_buf                 sg13g2_buf_16 \
  -distance_between_buffers $buffer_distance \
  -dont_use_dummy_load

# In a thin region the builder can give a branch buffer more loads than
# the Liberty fanout limit (region bank1_2 of route-14: 17 and 16).
set copies [split_over_fanout 8]
utl::info FLW 42 "$copies buffer copies for the fanout limit"

# The builder can feed a bank's clock gate from a branch far away: in
# trial cts-17 the north banks' gates hung 1.6 mm from their driver in
# the south, and the gates' outputs came 1.14 ns after the driver's
# against 0.49 ns in release 1.1, which made every other region wait
# for banks 0 and 1. A gate more than 400 um from its driver gets an
# sg13g2_buf_16 halfway along.
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source    [$clock_pin getNet]
  set driver    [[$source getFirstOutput] getInst]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) <= 400 * $dbu} {
    continue
  }
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_$repeaters]
  set net      [odb::dbNet_create $block clk_gate_$repeaters]
  $net setSigType CLOCK
  $clock_pin disconnect
  [$repeater findITerm A] connect $source
  [$repeater findITerm X] connect $net
  $clock_pin connect $net
  $repeater setLocation [expr {($gate_x + $driver_x) / 2}] [expr {($gate_y + $driver_y) / 2}]
  $repeater setPlacementStatus PLACED
  utl::info FLW 47 [format "%s: %.0f um from %s, repeater halfway" [$inst getName] \
    [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}] [$driver getName]]
  incr repeaters
}
global_connect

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
         && [[[$driver getInst] getMaster] getName] in $clock_buffers
         && [[$driver getInst] getName] ne "clkbuf_pad_clk"} {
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

  # The read data leaves a macro up to 5.6 ns after its clock at the
  # slow corner, so at 6.6666 ns its read register has no room for the
  # spread between branches. The buffer hangs one tree level above the
  # nearest leaf, which clocks the macro a buffer stage earlier than
  # that leaf's registers. Its input pins had over 4 ns of setup to spare.
  set source [[$nearest findITerm A] getNet]
  set parent [$source getFirstOutput]
  if {$parent eq "NULL" || [[[$parent getInst] getMaster] getName] ni $clock_buffers} {
    utl::error FLW 57 "leaf [$nearest getName] of [$memory getName] hangs on no tree buffer"
  }
  set source [[[$parent getInst] findITerm A] getNet]

  set name   clkbuf_memory_$memory_count
  incr memory_count
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 31 [format "%s clocked from %s above %s, %.0f um away" \
    [$memory getName] [$source getName] [$nearest getName] [expr {$distance / double($dbu)}]]
}
global_connect

# ------------------------------------------------------------------
# Gated and free branches
# ------------------------------------------------------------------

# Once the tree exists the constraints propagate the clock, and port
# budgets count from its edge at the clk pad, so they are read again.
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
  set master [[ord::get_db] findMaster sg13g2_buf_2]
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

set stage_delay 0.118

# Macro clock pins behind the memory clock buffers
proc memory_pins {} {
  set pins {}
  foreach buffer [get_cells clkbuf_memory_*] {
    set output [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    lappend pins {*}[get_pins -of_objects $output -filter "direction == input"]
  }
  return $pins
}

# The memory clocks hang a level above their leaves to give the read
# its time, and arrived 0.68 ns ahead of the latest register at the
# slow corner (trial ct-5), over the 0.6 ns skew limit. Each memory
# buffer gets delay buffers in front until its pins come within
# memory_lead of the latest register on the global route, which leaves
# the later stages 0.1 ns of the limit.
set memory_lead 0.5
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

# A leaf whose clock pins see more than 0.18 ns of slew at the slow
# corner on the global route (about 120 ps at typical) gets the next
# larger buffer, up to sg13g2_buf_8.
proc size_leaves {limit} {
  set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
  set resized 0
  foreach leaf [get_cells clkbuf_leaf_*] {
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $leaf]/X]] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set master [get_property $leaf ref_name]
    if {$slew > $limit && [dict exists $larger $master]} {
      replace_cell $leaf [dict get $larger $master]
      incr resized
    }
  }
  return $resized
}

# The builder makes every branch buffer an sg13g2_buf_16, whatever its
# load (264 of them in route-16, 7.66 mW of the 15.4 mW clock network at
# the virus load). In a region that arrives well before the latest one,
# and so gets delay buffers at its root below, each branch buffer takes
# the smallest size at which the slew at its loads stays within the
# limit and their arrival grows by no more than the given delay (slow
# corner, global route). Sized in every region, the branches made the
# latest region 0.20 ns later (trial cts-16 against cts-15).
proc size_branches {limit growth regions} {
  set resized [dict create sg13g2_buf_4 0 sg13g2_buf_8 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"
        || ![regexp {_clk_region_(\w+)$} $name -> region] || $region ni $regions} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set name  [string map {\\ {}} $name]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
    set before 0.0
    foreach pin $loads {
      set before [expr {max($before, [get_property $pin arrival_max_rise])}]
    }
    foreach master {sg13g2_buf_4 sg13g2_buf_8} {
      replace_cell [get_cells $name] $master
      set slew    0.0
      set arrival 0.0
      foreach pin $loads {
        set slew    [expr {max($slew, [get_property $pin slew_max_rise])}]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
      }
      if {$slew <= $limit && $arrival - $before <= $growth} {
        dict incr resized $master
        break
      }
      replace_cell [get_cells $name] sg13g2_buf_16
    }
  }
  return $resized
}

# The global routes here serve only to read arrivals, so a few
# overflowing cells in the unrepaired placement are allowed.
legalize
set all_pins [concat $free_pins $gated_pins]
for {set round 1} {$round <= 4} {incr round} {
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  if {$round == 1} {
    for {set pass 1} {$pass <= 2} {incr pass} {
      set resized [size_leaves 0.18]
      utl::info FLW 44 "leaf sizing pass $pass: $resized leaves made larger"
      estimate_parasitics -global_routing
    }
    set medians [dict create]
    dict for {name pins} $region_pins {
      dict set medians $name [median_arrival $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
    set early {}
    dict for {name median} $medians {
      if {$median < $latest - 0.3} {
        lappend early [string map {clkbuf_region_ {}} $name]
      }
    }
    set resized [size_branches 0.18 0.05 $early]
    utl::info FLW 45 "branch sizing in [llength $early] early regions: [dict get $resized sg13g2_buf_4] to sg13g2_buf_4, [dict get $resized sg13g2_buf_8] to sg13g2_buf_8"
    estimate_parasitics -global_routing
  }
  set medians [dict create]
  dict for {name pins} $region_pins {
    dict set medians $name [median_arrival $pins]
  }
  set target [tcl::mathfunc::max {*}[dict values $medians]]
  set low    [tcl::mathfunc::min {*}[dict values $medians]]
  set arrivals [lsort -real [lmap pin $all_pins {get_property $pin arrival_max_rise}]]
  utl::info FLW 36 [format "tree round %d: region medians %.3f to %.3f ns, clock pins %.3f to %.3f ns (median %.3f) on the global route" \
    $round $low $target [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
  set memory_arrivals [lsort -real [lmap pin [memory_pins] {get_property $pin arrival_max_rise}]]
  utl::info FLW 48 [format "tree round %d: memory clock pins %.3f to %.3f ns on the global route" \
    $round [lindex $memory_arrivals 0] [lindex $memory_arrivals end]]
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
    # Memory clocks against the latest register
    set memory_delays [dict create]
    set latest [lindex $arrivals end]
    foreach buffer [get_cells clkbuf_memory_*] {
      set output [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
      set arrival [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $output -filter "direction == input"] \
        {get_property $pin arrival_max_rise}]]
      set count [expr {int(($latest - $memory_lead - $arrival) / $stage_delay + 0.5)}]
      utl::info FLW 49 [format "%s: %.3f ns, %.3f ns before the latest register, %d buffers" \
        [get_full_name $buffer] $arrival [expr {$latest - $arrival}] [expr {max($count, 0)}]]
      if {$count > 0} {
        dict set memory_delays [get_full_name $buffer] $count
      }
    }

    # The resizer edits only with the placement estimate loaded.
    estimate_parasitics -placement
    dict for {name count} $memory_delays {
      delay_root [$block findInst $name] $count
    }
    set padded 0
    dict for {driver entry} $early {
      lassign $entry median pins
      set count [expr {int(($overall - $median) / $stage_delay + 0.5)}]
      if {$overall - $median < 0.08 || $count < 1} {
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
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
  legalize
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
  regsub {^.*\.u_(\w+)_clock_mux.*$} [$mux getName] {\1} name
  # Five buffers on the SPI branch left spi_miso's shift setup 3 ps at
  # route-14; its few shift hold paths are repaired below instead.
  if {$name eq "spi"} {
    continue
  }
  if {[llength $loads] != 1} {
    utl::error FLW 33 "[$mux getName] drives [llength $loads] cells, not one tree root"
  }
  delay_branch $name [lindex $loads 0] $pins [concat $free_pins $gated_pins]
}
set_case_analysis 0 [get_ports test_mode]
global_connect
legalize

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

legalize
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
