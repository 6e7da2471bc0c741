# ------------------------------------------------------------------
# eco_hold.tcl    Hold in every mode after the last netlist change
# ------------------------------------------------------------------
#
# The final stage sizes cells and repairs hold in the functional view
# only, and the clock stage before it moves clock arrivals. This stage
# comes after both, so that no stage that changes the netlist or the
# clock tree follows a hold repair of the shift and BIST modes.
#
# Each round times every mode of flow/config.tcl at each corner, one
# mode and one corner to a session (flow/eco_hold_view.tcl), on the
# extraction of the routed database. An endpoint under the margin in
# any of them gets a delay cell in front of that pin alone, if the pin
# keeps the setup guard in every mode at every corner; the round is then
# routed and extracted. The stage fails if, after its rounds, any mode
# at any corner is under the floor.
#
# Margins: the flow's extraction is not sign-off's (it scales the
# resistance with the capacitance at each corner, sign-off only the
# capacitance). On r22's final database the flow read +0.0610 ns in
# shift at fast on the path into u_fe_capture's sample_count[3] SCD pin,
# which sign-off read at +0.0491 ns against its goal of 0.05 ns. The
# repair aims at 0.10 ns, and the floor of 0.07 ns is the goal with
# 0.02 ns for such a difference.
#
# 9_eco_final.odb -> 9_eco_hold.odb

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
source flow/filter_group.tcl
set_thread_count $thread_count

set hold_margin 0.10
set hold_floor  0.07
set setup_guard 1.0
set delay_cell  sg13g2_dlygate4sd1_1
set rounds      3

eco_load $build_dir/9_eco_final.odb $sdc_files
foreach corner $corners {
  read_spef -corner $corner $build_dir/9_eco_final_after_$corner.spef
}
eco_report "functional view before the hold stage"

# Runs eco_hold_view.tcl for every mode and corner, four sessions at a
# time, and reads their tables. Returns a dict with
#   worst  {mode corner hold setup} for each view
#   short  pin -> worst hold slack of every view
#   setup  pin -> worst setup slack of every view
proc hold_views {db stage} {
  set jobs {}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend jobs [list $mode $corner]
    }
  }
  set running {}
  set queue $jobs
  while {[llength $queue] > 0 || [llength $running] > 0} {
    while {[llength $queue] > 0 && [llength $running] < 4} {
      lassign [lindex $queue 0] mode corner
      set queue [lrange $queue 1 end]
      set name ${stage}_hold_${mode}_$corner
      file delete -force $::build_dir/$name.tsv $::build_dir/$name.rc
      exec env ECO_DB=$db ECO_STAGE=$stage HOLD_MODE=$mode HOLD_CORNER=$corner \
        HOLD_BOUND=$::hold_margin sh -c \
        "openroad -no_init -no_splash -threads 2 -exit -log $::build_dir/$name.log flow/eco_hold_view.tcl >/dev/null 2>&1; echo \$? > $::build_dir/$name.rc" &
      lappend running $name
    }
    after 5000
    set still {}
    foreach name $running {
      if {![file exists $::build_dir/$name.rc]} {
        lappend still $name
        continue
      }
      set channel [open $::build_dir/$name.rc]
      set rc [string trim [read $channel]]
      close $channel
      if {$rc ne "0" || ![file exists $::build_dir/$name.tsv]} {
        utl::error FLW 233 "view $name failed (exit $rc): see $::build_dir/$name.log"
      }
    }
    set running $still
  }

  set result [dict create worst {} short {} setup {}]
  foreach job $jobs {
    lassign $job mode corner
    set worst [dict create]
    set channel [open $::build_dir/${stage}_hold_${mode}_$corner.tsv]
    foreach line [split [read $channel] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] kind name slack
      if {![string is double -strict $slack]} {
        utl::error FLW 234 "${stage}_hold_${mode}_$corner.tsv: unparsed line '$line'"
      }
      switch -- $kind {
        worst {
          dict set worst $name $slack
        }
        short - setup {
          if {![dict exists $result $kind $name] || $slack < [dict get $result $kind $name]} {
            dict set result $kind $name $slack
          }
        }
        default {
          utl::error FLW 234 "${stage}_hold_${mode}_$corner.tsv: unparsed line '$line'"
        }
      }
    }
    close $channel
    if {![dict exists $worst hold] || ![dict exists $worst setup]} {
      utl::error FLW 235 "${stage}_hold_${mode}_$corner.tsv has no worst slack"
    }
    dict lappend result worst [list $mode $corner [dict get $worst hold] [dict get $worst setup]]
    utl::info FLW 236 [format "%s: %s at %s, worst hold %+.4f ns, worst setup %+.4f ns" \
      $stage $mode $corner [dict get $worst hold] [dict get $worst setup]]
  }
  return $result
}

# The pins that may take a delay cell, by full name: register data and
# scan pins and the memories' inputs, as eco_hold_view.tcl lists them. A
# memory's name keeps escaped brackets in the database, which a pattern
# of its full name does not find.
proc delay_pins {} {
  set table [dict create]
  set pins [get_pins -hierarchical {*/D */SCD */SCE}]
  foreach master $::sram_masters {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $master" *] {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
  }
  foreach pin $pins {
    dict set table [get_full_name $pin] $pin
  }
  return $table
}

# A memory input keeps the diode that flow/macro_diodes.tcl put under
# it: after a delay cell goes in front of the pin, the diode nearest the
# pin moves from the cell's input net to the pin's new net.
proc move_macro_diode {pin} {
  if {![[[$pin getInst] getMaster] isBlock]} {
    return
  }
  set to [$pin getNet]
  set delay ""
  foreach iterm [$to getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay [$iterm getInst]
    }
  }
  if {$delay eq "" || [[$delay getMaster] getName] ne $::delay_cell} {
    utl::error FLW 244 "[$to getName] is not driven by a new $::delay_cell"
  }
  set from [[$delay findITerm A] getNet]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$from getITerms] {
    set diode [$iterm getInst]
    if {![string match macro_diode_* [$diode getName]]} {
      continue
    }
    lassign [$diode getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  if {$nearest ne ""} {
    set iterm [lindex $nearest 1]
    $iterm disconnect
    $iterm connect $to
    utl::info FLW 243 "[[$iterm getInst] getName] moves to [$to getName]"
    return
  }
  # A pin that an earlier stage had already buffered has no diode on
  # that net: it gets a new one beside the delay cell, which the
  # legalizer then places.
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set name eco_hold_diode_[incr ::hold_diodes]
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$delay getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $to
  utl::info FLW 242 "$name added on [$to getName]"
}

set db    $build_dir/9_eco_final.odb
set stage 9_eco_final_after
set mended 0
set hold_diodes 0
for {set round 1} {1} {incr round} {
  set views [hold_views $db $stage]
  set pins {}
  set declined {}
  dict for {name slack} [dict get $views short] {
    if {![dict exists $views setup $name]} {
      lappend declined "$name (hold $slack, setup unknown)"
    } elseif {[dict get $views setup $name] < $setup_guard} {
      lappend declined "$name (hold $slack, setup [dict get $views setup $name])"
    } else {
      lappend pins $name
    }
  }
  set pins [lsort $pins]
  utl::info FLW 237 "hold round $round: [llength $pins] pins under $hold_margin ns get a delay cell, [llength $declined] declined"
  foreach entry [lsort $declined] {
    utl::info FLW 238 "declined: $entry"
  }
  if {[llength $pins] == 0 || $round > $rounds} {
    break
  }

  set table [delay_pins]
  set before [eco_begin]
  foreach name $pins {
    utl::info FLW 239 "delay cell before $name"
    insert_buffer -buffer_cell $delay_cell -load_pins [dict get $table $name] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    move_macro_diode [sta::sta_to_db_pin [dict get $table $name]]
    incr mended
  }
  join_filter_group
  eco_finish $before 9_eco_hold_$round
  set db    $build_dir/9_eco_hold_$round.odb
  set stage 9_eco_hold_$round
  write_db $db
  eco_extract $db $stage
  eco_report "functional view after hold round $round"
}
utl::info FLW 240 "$mended delay cells in front of single pins"

set short {}
foreach view [dict get $views worst] {
  lassign $view mode corner hold setup
  if {$hold < $hold_floor} {
    lappend short "$mode at $corner ($hold ns)"
  }
}
if {[llength $short] > 0} {
  utl::error FLW 241 "hold under $hold_floor ns: [join $short {, }]"
}

report_design_area
write_db $build_dir/9_eco_hold.odb
