# ------------------------------------------------------------------
# eco_lib.tcl    Shared steps of the ECO sessions on the routed database
# ------------------------------------------------------------------

# Reads the corners' views, the database and one mode's constraints.
proc eco_load {db sdc_list} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::liberty_files($corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  set ::clock_tree_built 1
  foreach sdc $sdc_list {
    read_sdc $sdc
  }
  set_flow_rc
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  keep_pad_nets
}

# Parasitics of a database from flow/eco_extract.tcl in a session of
# its own, read here for each corner.
proc eco_extract {db stage} {
  set ::env(ECO_DB) $db
  set ::env(ECO_STAGE) $stage
  exec openroad -no_init -no_splash -threads $::thread_count -exit \
    -log $::build_dir/${stage}_extract.log flow/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/${stage}_$corner.spef
  }
}

proc eco_report {title} {
  utl::info FLW 100 "$title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A driver over its capacitance limit in the loaded mode gets the next
# drive strength of its cell; pads are left as they are. repair_design
# is not used: it counts the antenna diodes into the fanout limit, which
# sign-off leaves out, and in a trial it buffered such a net with an
# sg13g2_buf_1 whose routed load then cost 0.78 ns (run route-10 trial).
proc upsize_capacitance_violators {stage} {
  set report $::build_dir/${stage}_capacitance.txt
  report_check_types -max_capacitance -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set upsized 0
  foreach line $lines {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} {
      continue
    }
    set inst [get_cells [string map {[ \\[ ] \\]} $name]]
    set master [get_property $inst ref_name]
    if {[string match sg13g2_IOPad* $master]} {
      continue
    }
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      continue
    }
    set bigger ""
    foreach size {2 4 8 16} {
      if {$size > $drive && [llength [get_lib_cells -quiet */${family}_$size]] > 0} {
        set bigger ${family}_$size
        break
      }
    }
    if {$bigger eq ""} {
      utl::warn FLW 117 "$name ($master) is over its capacitance limit and has no larger drive"
      continue
    }
    utl::info FLW 118 "$name: $master -> $bigger for its capacitance"
    replace_cell $inst $bigger
    incr upsized
  }
  return $upsized
}

# Each cell's master, place and pin nets, so that the nets whose pins
# change or move can be found after an edit.
proc eco_snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# The nets of every cell that was added, removed, resized, moved or
# connected anew between two snapshots.
proc eco_changed_nets {before after} {
  set changed [dict create]
  dict for {name entry} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
      continue
    }
    foreach net [lindex $entry 3] {
      dict set changed $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 3] {
        dict set changed $net 1
      }
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      foreach net [lindex $entry 3] {
        dict set changed $net 1
      }
    }
  }
  set names {}
  dict for {name unused} $changed {
    if {$name ne ""} {
      lappend names $name
    }
  }
  return [lsort $names]
}

# Opens the edit: fillers out, every placed cell locked, the global
# router in incremental mode. Returns the snapshot before the edit.
proc eco_begin {} {
  set_global_routing_layer_adjustment Metal2 0.40
  set_global_routing_layer_adjustment Metal3 0.20
  set_global_routing_layer_adjustment Metal4 0.10
  set_global_routing_layer_adjustment Metal5 0.05
  remove_fillers
  set ::eco_locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
  global_route -start_incremental
  return [eco_snapshot]
}

# Rounds of diode repair before a pin over the antenna ratio gets a
# buffer beside it.
set eco_diode_rounds 2

# Closes the edit: new and resized cells are legalized with the others
# locked, the changed nets lose their wires and are routed again, then
# antenna repair, fill and detailed routing.
proc eco_finish {before stage {antenna_buffers 1}} {
  set block [ord::get_db_block]
  # A resized cell keeps its LOCKED status; it is freed so that the
  # legalizer can take it off a neighbour.
  foreach inst $::eco_locked {
    set entry [dict get $before [$inst getName]]
    if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
      $inst setPlacementStatus PLACED
    }
  }
  legalize
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set nets [eco_changed_nets $before [eco_snapshot]]
  set rerouted 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 101 "$stage: $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $::build_dir/${stage}_congestion.rpt

  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $::build_dir/${stage}_drc.rpt -verbose 1

  for {set round 1} {1} {incr round} {
    set violations [check_antennas -report_file $::build_dir/${stage}_antenna.rpt]
    utl::info FLW 102 "$stage antenna round $round: $violations nets over the ratio"
    if {$violations == 0 || $round > $::eco_diode_rounds} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::build_dir/${stage}_drc.rpt -verbose 1
  }
  if {$violations == 0} {
    return
  }

  # Diodes are placed on the global route, and the detailed route can
  # join them to the net above the piece of wire that breaks the ratio
  # (route-12: a 340 um Metal3 piece into an sg13g2_sdfrbpq_1 D pin
  # kept its ratio of 340.6 through three rounds with diodes beside the
  # pin). A pin that still breaks the ratio gets an sg13g2_buf_8 beside
  # it, whose input has 3.2 times the gate area of a flop's D pin, so
  # the long wire ends on a larger gate and the pin on a short net.
  set pins [eco_antenna_pins $::build_dir/${stage}_antenna.rpt]
  if {!$antenna_buffers || [llength $pins] == 0} {
    utl::warn FLW 103 "$stage: $violations nets stay over the antenna ratio"
    return
  }
  set again [eco_begin]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $pins {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_antenna_buffer_*]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list $x $y] \
      -buffer_name eco_antenna_buffer_$index -net_name eco_antenna_net_$index
    utl::info FLW 104 "$stage: buffer beside $name for its antenna ratio"
    incr count
  }
  eco_finish $again ${stage}_antenna 0
}

# Pins that break an antenna ratio in a check_antennas report
proc eco_antenna_pins {report} {
  set channel [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      lappend pins [string map {\\ {}} $pin]
    }
  }
  close $channel
  return [lsort -unique $pins]
}
