# ------------------------------------------------------------------
# scan_chains.tcl    Scan chains stitched in placement order
# ------------------------------------------------------------------

source flow/config.tcl
set_thread_count $thread_count

define_corners {*}$corners
foreach corner $corners {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/5_dpl.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Follows a clock pin back through buffers, inverters and clock gates.
# Returns whether the pin sees the falling edge.
proc clock_inverted {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $inverted
}

# Spare flops stay out of the chains. u_frame_armed is the one flop
# with set and reset. Both are held off by rst_n in test mode, so it
# joins a chain like the others.
set flops   {}
set falling [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdf* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  lappend flops $inst
  if {[clock_inverted [$inst findITerm CLK]]} {
    dict set falling $inst 1
  }
}
utl::info FLW 20 "[llength $flops] scan flops, [dict size $falling] on the falling edge"

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# The core is cut into four upright bands of equal flop count, west to
# east for chains 0 to 3. Each band is walked in an even number of
# columns, up and down in turn, so that both ends of a chain lie at the
# south edge beside the test pads.
set chain_count  4
set column_count 12

proc flop_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc flop_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the functional clock of a flop's clock pin
proc flop_clock {inst} {
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  return [lsort [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
}

set by_x  [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
set total [llength $by_x]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set band   [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length

  # falling-edge flops lead the chain, so every edge shifts once a cycle
  set leading {}
  set rising  {}
  foreach inst $band {
    if {[dict exists $falling $inst]} {
      lappend leading $inst
    } else {
      lappend rising $inst
    }
  }

  set order $leading
  set count [llength $rising]
  for {set column 0} {$column < $column_count} {incr column} {
    set first [expr {$column * $count / $column_count}]
    set last  [expr {($column + 1) * $count / $column_count - 1}]
    set cells [lsort -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} \
      [lrange $rising $first $last]]
    if {$column % 2} {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
  }

  # spi_sck and fe_clk meet nowhere in the function, so no constraint
  # bounds a path between them, and a chain that joins two of their flops
  # makes one in func (run g150-3: spi_target phase[0] into the fe_clk
  # reset synchronizer's scan input, 0.781 ns between edges). The next clk
  # flop of the chain moves in between.
  for {set index 1} {$index < [llength $order]} {incr index} {
    set pair [list [flop_clock [lindex $order [expr {$index - 1}]]] [flop_clock [lindex $order $index]]]
    if {$pair ni {{spi_sck fe_clk} {fe_clk spi_sck}}} {
      continue
    }
    set next [expr {$index + 1}]
    while {$next < [llength $order] && [flop_clock [lindex $order $next]] ne "clk"} {
      incr next
    }
    if {$next == [llength $order]} {
      utl::error FLW 24 "chain $chain: no clk flop to part [join $pair { and }] flops at position $index"
    }
    set order [linsert [lreplace $order $next $next] $index [lindex $order $next]]
    utl::info FLW 23 "chain $chain position $index: [join $pair { and }] flops parted by a clk flop"
  }

  # The last flop before scan_out must not be a synchronizer's first
  # stage or a reset synchronizer, because its input is asynchronous.
  set tail [expr {[llength $order] - 1}]
  while {[regexp {sync_stage1|reset_sync} [[lindex $order $tail] getName]]} {
    incr tail -1
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  set chain_order($chain) $order
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set scan_enable [$block findNet scan_en_core]
set test_mode   [$block findNet test_mode_core]
set and_master  [[ord::get_db] findMaster sg13g2_and2_1]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  utl::error FLW 21 "scan_en_core or test_mode_core is missing"
}

# Connects a pin to a net, replacing the tie or net it had.
proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_pad [$block findInst u_pad_scan_in_$chain]
  set previous    [[$scan_in_pad findITerm p2c] getNet]

  foreach inst $chain_order($chain) {
    attach [$inst findITerm SCD] $previous
    attach [$inst findITerm SCE] $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }

  # scan_out carries the chain only in test mode
  set scan_out_pad [$block findInst u_pad_scan_out_$chain]
  set pad_pin      [$scan_out_pad findITerm c2p]
  set gate         [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  set gated        [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated
  attach $pad_pin $gated

  set pin_box [$pad_pin getBBox]
  set core    [$block getCoreArea]
  $gate setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
  $gate setPlacementStatus PLACED

  set head [lindex $chain_order($chain) 0]
  set tail [lindex $chain_order($chain) end]
  utl::info FLW 22 [format "chain %d: %d flops, from %s (%.0f, %.0f) to %s (%.0f, %.0f)" \
    $chain [llength $chain_order($chain)] \
    [$head getName] [expr {[flop_x $head] / double($dbu)}] [expr {[flop_y $head] / double($dbu)}] \
    [$tail getName] [expr {[flop_x $tail] / double($dbu)}] [expr {[flop_y $tail] / double($dbu)}]]
}
global_connect

# ------------------------------------------------------------------
# Buffering and legalization
# ------------------------------------------------------------------

# scan_en now reaches every flop and a few chain links cross the core.
# Repair skips nets held constant, so the functional case analysis on
# scan_en and test_mode is lifted to give them buffer trees.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design

legalize
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------
# Report and checkpoint
# ------------------------------------------------------------------

report_design_area
write_db $build_dir/6_chains.odb
