# ------------------------------------------------------------------
# chain_order.tcl    Scan chain order traced from the final database
# ------------------------------------------------------------------

source flow/config.tcl

if {[info exists ::env(CHAIN_DB)]} {
  set database $::env(CHAIN_DB)
} else {
  set database $build_dir/10_final.odb
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Returns the clock gate above a clock pin, or "-".
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return [string map {\\ {}} [$inst getName]]
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return -
    }
    set net [[$inst findITerm A] getNet]
  }
  return -
}

# Tells whether a net is test_mode, buffered or not. Pin swapping in
# timing repair may have moved the chain to either input of its gate.
proc from_test_mode {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst getName] eq "u_pad_test_mode"} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

# Each chain is followed from its scan_out pad back to its scan_in pad,
# through the test mode gate, buffers and delay cells, so position 0 is
# the first bit out.
set chain_count 4
set channel [open $build_dir/scan_chains.tsv w]
puts $channel [join {chain position instance cell clock_gate x_um y_um} \t]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_pad [$block findInst u_pad_scan_in_$chain]
  set net [[[$block findInst u_pad_scan_out_$chain] findITerm c2p] getNet]
  set position 0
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
      set box [$inst getBBox]
      puts $channel [join [list $chain $position [string map {\\ {}} [$inst getName]] $master \
        [clock_gate [$inst findITerm CLK]] \
        [format %.2f [expr {[$box xMin] / double($dbu)}]] \
        [format %.2f [expr {[$box yMin] / double($dbu)}]]] \t]
      incr position
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_and2_* $master]} {
      set net [[$inst findITerm A] getNet]
      if {[from_test_mode $net]} {
        set net [[$inst findITerm B] getNet]
      }
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 41 "chain $chain passes through [$inst getName] ($master)"
    }
  }
  set length($chain) $position
  utl::info FLW 42 "chain $chain: $position flops"
}
close $channel

set lengths [lmap chain [array names length] {set length($chain)}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 43 "chains differ by more than one flop: $lengths"
}
