# ------------------------------------------------------------------
# chain_order.tcl    Scan chain order traced from the final database
# ------------------------------------------------------------------

source flow/config.tcl

set database     $build_dir/10_final.odb
set table_file   $build_dir/scan_chains.tsv
set gds_file     $build_dir/final.gds
set netlist_file $build_dir/final.v

# a failed trace must leave no table behind
file delete $table_file [file join [file dirname $table_file] spare_flops.tsv] \
  [file join [file dirname $table_file] spare_inventory.tsv]
foreach file [list $database $gds_file $netlist_file] {
  if {![file exists $file]} {
    utl::error FLW 44 "$file is missing"
  }
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Returns 0 if a net is test_mode, 1 if it is test_mode inverted, and
# -1 if it is neither. Pin swapping in timing repair may put test_mode
# on either input of a gate.
proc test_mode_inversion {net} {
  set inverted 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst getName] eq "u_pad_test_mode"} {
      return $inverted
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

# ------------------------------------------------------------------
# Functional clock
# ------------------------------------------------------------------

# Follows a clock pin back to its input pad in func mode, through
# buffers, inverters, clock gates and the test clock muxes. Returns the
# port, the active edge and the nearest clock gate, or an empty list.
# Every kit scan flop takes the rising edge at its own CLK pin.
proc functional_clock {iterm} {
  set inverted 0
  set gate     -
  set net      [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
        if {$port eq ""} {
          return {}
        }
        return [list [$port getName] [expr {$inverted ? "falling" : "rising"}] $gate]
      }
      sg13g2_buf_* -
      sg13g2_dlygate* {
        set pin A
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set pin A
      }
      sg13g2_slgcp_* {
        if {$gate eq "-"} {
          set gate [plain [$inst getName]]
        }
        set pin CLK
      }
      sg13g2_mux2_* {
        # the input selected while test_mode is low
        set select [test_mode_inversion [[$inst findITerm S] getNet]]
        if {$select < 0} {
          return {}
        }
        set pin [expr {$select ? "A1" : "A0"}]
      }
      default {
        return {}
      }
    }
    set net [[$inst findITerm $pin] getNet]
  }
  return {}
}

# ------------------------------------------------------------------
# Register and bit
# ------------------------------------------------------------------

# Synthesis names a flop after its register bit with the cell type
# appended (word[49]$_DFFE_PP_), or without an index for a one-bit
# register. A kit flop instantiated in the RTL keeps its instance name.
proc rtl_register {name} {
  if {[regexp {^([^$]+)\[(\d+)\]\$_[A-Z0-9_]+$} $name -> register bit]} {
    return [list $register $bit]
  }
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+$} $name -> register]} {
    return [list $register -]
  }
  if {[regexp {^u_[\w.\[\]]+$} $name]} {
    return [list $name -]
  }
  return {? ?}
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Each chain is followed from its scan_out pad back to its scan_in pad,
# through the test mode gate, buffers, inverters and delay cells, so
# position 0 is the first bit out. The inversion of a flop counts every
# inverting output and cell from its own output pin to scan_out.
set chain_count 4
set rows        {}
set unnamed     {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_pad [$block findInst u_pad_scan_in_$chain]
  set net         [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
  set position    0
  set inverted    0
  set link_start  0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 40 "chain $chain breaks at net [$net getName]"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inst eq $scan_in_pad} {
      break
    }

    if {[string match sg13g2_sdf* $master]} {
      switch [[$driver getMTerm] getName] {
        Q       {}
        Q_N     { set inverted [expr {!$inverted}] }
        default { utl::error FLW 45 "chain $chain leaves [$inst getName] by [[$driver getMTerm] getName]" }
      }
      set name  [plain [$inst getName]]
      set clock [functional_clock [$inst findITerm CLK]]
      if {$clock eq ""} {
        utl::error FLW 46 "no functional clock traced to a pad from $name"
      }
      lassign $clock port edge gate
      lassign [rtl_register $name] register bit
      if {$register eq "?"} {
        lappend unnamed $name
      }
      set box [$inst getBBox]
      lassign [$inst getOrigin] origin_x origin_y
      lappend rows [list $chain $position $name $register $bit $master $port $edge $gate \
        [expr {$inverted ? "yes" : "no"}] \
        [microns $origin_x] [microns $origin_y] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [$inst getOrient]]
      incr position
      set link_start $inverted
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_and2_* $master]} {
      if {[test_mode_inversion [[$inst findITerm B] getNet]] == 0} {
        set net [[$inst findITerm A] getNet]
      } elseif {[test_mode_inversion [[$inst findITerm A] getNet]] == 0} {
        set net [[$inst findITerm B] getNet]
      } else {
        utl::error FLW 47 "chain $chain passes [$inst getName] without test_mode"
      }
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 41 "chain $chain passes through [$inst getName] ($master)"
    }
  }

  # The shift simulation predicts each flop's bit from scan_in, so it
  # needs the link from the scan_in pad to the last flop upright.
  if {$inverted != $link_start} {
    utl::error FLW 48 "chain $chain inverts between scan_in and its last flop"
  }
  set length($chain) $position
  utl::info FLW 42 "chain $chain: $position flops"
}

set lengths [lmap chain [lsort -integer [array names length]] {set length($chain)}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 43 "chains differ by more than one flop: $lengths"
}
if {[llength $unnamed] > 0} {
  utl::warn FLW 49 "[llength $unnamed] flops have no RTL register name, first [lindex $unnamed 0]"
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

set channel [open $table_file w]
puts $channel "# Burnet-ACQ scan chains, position 0 is the first bit out of scan_out"
puts $channel [format "# %-9s %-32s sha256 %s" database $database [sha256 $database]]
puts $channel [format "# %-9s %-32s sha256 %s" gds $gds_file [sha256 $gds_file]]
puts $channel [format "# %-9s %-32s sha256 %s" netlist $netlist_file [sha256 $netlist_file]]
puts $channel "# chain lengths [join $lengths {, }], coordinates in um on the die, database unit [format %g [expr {1000.0 / $dbu}]] nm"
puts $channel [join {chain position instance register bit cell clock edge clock_gate inverted
  origin_x_um origin_y_um centre_x_um centre_y_um orientation} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
utl::info FLW 52 "[llength $rows] flops written to $table_file"

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A spare is used once an output drives a load. Tie cells hold the
# spares' inputs and are counted with their group.
proc spare_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return [list used [plain [$net getName]]]
    }
  }
  return [list free -]
}

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------

# Spare flops are in no chain. A free one has its clock, reset and
# scan pins tied low; a used one keeps SCD and SCE tied low, so it is a
# non-scan flop.
set spare_file [file join [file dirname $table_file] spare_flops.tsv]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lassign [$inst getOrigin] origin_x origin_y
    lassign [spare_use $inst] use output
    lappend spares [list [$inst getName] [[$inst getMaster] getName] \
      [microns $origin_x] [microns $origin_y] \
      [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
      [$inst getOrient] [$inst getPlacementStatus] $use $output]
  }
}
if {[llength $spares] == 0} {
  utl::error FLW 53 "no spare flop in the database"
}
set channel [open $spare_file w]
puts $channel "# Burnet-ACQ spare flops, in no scan chain; a free one has CLK, RESET_B, D, SCD and SCE tied low"
puts $channel [format "# %-9s %-32s sha256 %s" database $database [sha256 $database]]
puts $channel "# coordinates in um on the die"
puts $channel [join {instance cell origin_x_um origin_y_um centre_x_um centre_y_um orientation status use output_net} \t]
foreach row [lsort -index 0 $spares] {
  puts $channel [join $row \t]
}
close $channel
utl::info FLW 54 "[llength $spares] spare flops written to $spare_file"

# ------------------------------------------------------------------
# Spare inventory
# ------------------------------------------------------------------

# Spares used and left per group and kind, so that the next change
# starts from a true count
set inventory_file [file join [file dirname $table_file] spare_inventory.tsv]
array set total {}
array set used {}
array set users {}
set unknown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^(spare_version)_[0-9]+$} $name -> group]} {
    set kind version_tie
  } elseif {![regexp {^(spare_.+)_(flop|mux2|nand2|nor2|ao21|oa21|inv|buf|tie)_[0-9]+$} $name -> group kind]} {
    lappend unknown $name
    continue
  }
  set key [list $group $kind [[$inst getMaster] getName]]
  incr total($key)
  if {![info exists used($key)]} {
    set used($key) 0
    set users($key) {}
  }
  if {$kind ne "tie" && [lindex [spare_use $inst] 0] eq "used"} {
    incr used($key)
    lappend users($key) $name
  }
}
if {[llength $unknown] > 0} {
  utl::error FLW 55 "[llength $unknown] spare cells of no known kind, first [lindex $unknown 0]"
}

set channel [open $inventory_file w]
puts $channel "# Burnet-ACQ spare cells used and left, per group and kind (ties hold the free spares' inputs)"
puts $channel [format "# %-9s %-32s sha256 %s" database $database [sha256 $database]]
puts $channel [join {group kind cell count used left used_instances} \t]
set spare_count 0
set used_count  0
foreach key [lsort [array names total]] {
  lassign $key group kind master
  set left [expr {$total($key) - $used($key)}]
  if {$kind eq "tie"} {
    set left -
  } else {
    incr spare_count $total($key)
    incr used_count  $used($key)
  }
  set listed [expr {[llength $users($key)] ? [join [lsort $users($key)] ,] : "-"}]
  puts $channel [join [list $group $kind $master $total($key) $used($key) $left $listed] \t]
}
close $channel
utl::info FLW 56 "$used_count of $spare_count spare cells used, inventory written to $inventory_file"
