# ------------------------------------------------------------------
# eco_func.tcl    Functional ECO on the routed database
# ------------------------------------------------------------------
#
# Repair after global routing works on estimated wires, and each
# incremental route after it gave part of the slack back (run route-5:
# +0.001 ns at repair, -0.444 ns after the last incremental route). This
# session extracts the routed database with the kit's RC rules, at the
# scale that sign-off gives each corner, and repairs on those parasitics
# with moves that keep the wiring: cells are sized, not buffered, so
# that only the nets on a resized cell's pins are routed again.
#
# 9_edges.odb -> 9_eco_func.odb, and 9_eco_func_slack.tsv, the setup
# slack of each register data pin in the functional view, which the
# shift-mode session reads before it puts delay on a pin.

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
set_thread_count $thread_count

eco_load $build_dir/9_edges.odb $sdc_files
set block [ord::get_db_block]

eco_extract $build_dir/9_edges.odb 9_eco_func_before
eco_report "functional view before the ECO"

set before [eco_begin]

# ------------------------------------------------------------------
# clk sinks
# ------------------------------------------------------------------

# The spread of clk's sinks at the slow corner is logged before and
# after the ECO. A trial that moved the latest leaf buffers up their
# branches closed it to 0.76 ns on estimated wires and left it at
# 0.89 ns once routed (run route-10 trial, runs/route_10.rst), so the
# tree is not edited here.
proc clk_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq "clk"} {
        lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        break
      }
    }
  }
  return [lsort -real -index 0 $sinks]
}

proc report_clock_sinks {title} {
  set sinks [clk_sinks]
  utl::info FLW 106 "$title: clk sinks at the slow corner from [format %.3f [lindex $sinks 0 0]] to [format %.3f [lindex $sinks end 0]] ns"
  set miso [get_pins {u_core.u_spi_target.miso_bit$_DFF_NN0_/CLK}]
  utl::info FLW 107 "$title: spi_miso register clock at [format %.3f [get_property $miso arrival_max_rise]] ns"
}

report_clock_sinks "before the ECO"

# ------------------------------------------------------------------
# spi_miso register's clock
# ------------------------------------------------------------------

# The spi_miso register is the only falling-edge register. Its clock
# inverter hung on a leaf of the spi_sck tree, so its clock came 1.32 ns
# after the mean of the spi_sck port registers at the slow corner in
# func, and 1.248 ns after the mean of clk's in shift, against 1.2 (port
# skew, run route-9): the leaf's falling edge plus the inverter. The
# inverter moves two levels up its own branch, which takes out two
# buffer stages. Its data arrives half a period before the falling edge
# and its output goes to the pad, so setup and hold only gain.
set miso_clock [[$block findInst {u_core.u_spi_target.miso_bit$_DFF_NN0_}] findITerm CLK]
set miso_inverter [[[$miso_clock getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$miso_inverter getMaster] getName]]} {
  utl::error FLW 103 "spi_miso register's clock is not driven by an inverter"
}
set clock_input [$miso_inverter findITerm A]
set clock_net [$clock_input getNet]
# The tree stage's own leaves leave the inverter on the branch's root
# net, driven by the test clock mux, so it moves only as far as there
# are tree buffers above it.
for {set level 1} {$level <= 2} {incr level} {
  set driver [[$clock_net getFirstOutput] getInst]
  if {![string match clkbuf_* [$driver getName]]} {
    break
  }
  set clock_net [[$driver findITerm A] getNet]
}
utl::info FLW 105 "spi_miso clock inverter [$miso_inverter getName]: [[$clock_input getNet] getName] -> [$clock_net getName]"
if {$clock_net ne [$clock_input getNet]} {
  $clock_input disconnect
  $clock_input connect $clock_net
}

# ------------------------------------------------------------------
# Region balance
# ------------------------------------------------------------------

# The tree stage balances its regions on a global route. Once routed,
# route-15's region bank3_0 came 0.17 ns and regions bank2_2 and bank3_1
# about 0.1 ns after the median of the regions' registers at the slow
# corner, with bank3_0's latest register at 3.518 ns against the
# insertion limit of 3.5. A region later than that median by more than
# 0.6 of a delay stage (0.118 ns) loses that many of its root's delay
# buffers, rounded, and round 1's hold repair covers the paths that it
# then launches earlier.
set stage_delay 0.118

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set region_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set name [[$driver getInst] getName]
    if {[regexp {^clkbuf_region_(free|bank\d)_\d+$} $name]} {
      dict lappend region_arrivals $name [get_property $pin arrival_max_rise]
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}
set overall [median [concat {*}[dict values $region_arrivals]]]
set removed 0
dict for {root arrivals} $region_arrivals {
  set late  [expr {[median $arrivals] - $overall}]
  set count [expr {int($late / $stage_delay + 0.4)}]
  set root_inst [$block findInst $root]
  for {set index 0} {$index < $count} {incr index} {
    set output [[$root_inst findITerm A] getNet]
    set chain  [[$output getFirstOutput] getInst]
    if {![string match ${root}_delay_* [$chain getName]]} {
      break
    }
    set input [[$chain findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $chain} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    set ::eco_locked [lsearch -all -inline -not -exact $::eco_locked $chain]
    utl::info FLW 108 [format "%s: median %.3f ns, %.3f ns after all regions', %s taken out" \
      $root [median $arrivals] $late [$chain getName]]
    delete_instance [get_cells [$chain getName]]
    odb::dbNet_destroy $output
    incr removed
  }
}
utl::info FLW 109 "$removed region delay buffers taken out"

# ------------------------------------------------------------------
# Registers far from their data
# ------------------------------------------------------------------

# Global placement leaves some adder tree registers beside the next
# level and far from the adder that feeds them. In run g150-3 the
# level-3 registers of three banks' trees stood 380 to 600 um from their
# adders and missed setup by up to 1.10 ns on that wire, with 1.2 to
# 2.9 ns to spare on their Q paths, which sizing cannot trade. A
# register that misses the margin at D, stands over 100 um from the D
# pin's driver and has over 1 ns to spare at Q moves beside that
# driver, so the wire moves to the side with room. Legalization and
# the routing of its nets follow in this round.
set pulled 0
foreach pin [get_pins -hierarchical */D] {
  if {[get_property $pin slack_max] >= 0.1} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst  [$iterm getInst]
  set net   [$iterm getNet]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set room [tcl::mathfunc::min {*}[lmap output $outputs {get_property $output slack_max}]]
  if {$distance <= 100.0 || $room <= 1.0} {
    continue
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $driver_x $driver_y
  utl::info FLW 119 [format "%s: D %.3f ns, Q %.3f ns, %.0f um from %s, moved beside it" \
    [$inst getName] [get_property $pin slack_max] $room $distance [[$driver getInst] getName]]
  incr pulled
}
utl::info FLW 129 "$pulled registers moved beside their data"

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Round 1: capacitance, setup by sizing and pin swaps only, then hold
# with the setup slack kept. The hold buffers' nets carry no extracted
# parasitics until they are routed.
upsize_capacitance_violators 9_eco_func_1
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
eco_report "functional view after round 1's repair, before routing"
eco_finish $before 9_eco_func_1
write_db $build_dir/9_eco_func_1.odb

# Round 2: the routed round 1 extracted again, and sized once more,
# now with the hold buffers' wires known.
eco_extract $build_dir/9_eco_func_1.odb 9_eco_func_1
eco_report "functional view after round 1, routed"
set before [eco_begin]
upsize_capacitance_violators 9_eco_func_2
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -repair_tns 100
eco_report "functional view after round 2's repair, before routing"

# ------------------------------------------------------------------
# Functional slack of the register data pins
# ------------------------------------------------------------------

set channel [open $build_dir/9_eco_func_slack.tsv w]
puts $channel "# pin\tsetup slack (ns), functional view, worst corner; eco_func.tcl writes it"
foreach pin [get_pins -hierarchical */D] {
  puts $channel "[get_full_name $pin]\t[get_property $pin slack_max]"
}
foreach pin [get_pins -hierarchical */SCD] {
  puts $channel "[get_full_name $pin]\t[get_property $pin slack_max]"
}
close $channel

eco_finish $before 9_eco_func_2
write_db $build_dir/9_eco_func_2.odb

# Round 3: route-12's BIST compare of sample memory 1 lost 0.27 ns when
# round 2 was routed, on sg13g2_nand3_1 and sg13g2_nand4_1 cells that
# have no larger size, so this round may also buffer.
eco_extract $build_dir/9_eco_func_2.odb 9_eco_func_2
eco_report "functional view after round 2, routed"
set before [eco_begin]
repair_timing -setup -sequence "sizeup,swap,buffer" -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
eco_report "functional view after round 3's repair, before routing"
eco_finish $before 9_eco_func_3

report_design_area
write_db $build_dir/9_eco_func.odb

eco_extract $build_dir/9_eco_func.odb 9_eco_func_after
eco_report "functional view after the ECO"
report_clock_sinks "routed result"
