# ------------------------------------------------------------------
# eco_shift.tcl    Shift-mode hold ECO on the routed database
# ------------------------------------------------------------------
#
# In shift the fe_clk and spi_sck registers are clocked from clk through
# their test clock muxes, and the tester drives scan_en and the other
# inputs 0 ns after the clock pad's edge. The flow's repair sessions
# time the functional view, where those registers are apart from clk,
# so hold in shift was missed by 0.172 ns at slow and 0.359 ns at fast
# (run route-9) at three kinds of endpoint: the SCE pins behind scan_en,
# chain links from fe_clk and spi_sck registers into clk registers
# (SCD), and capture paths from fe_capture and spi_target into clk
# registers (D). A hold repair with the shift constraints alone bought
# its buffers on shared nets and cost 1 ns of functional setup (run
# route-8). This session adds delay only where shift needs it:
#
# - scan_en: delay cells between its pad and the whole buffer tree
#   behind it. scan_en is held low in the functional and BIST modes.
# - a chain link or a capture pin: a delay cell in front of that pin
#   alone, if the pin keeps 1.5 ns of setup slack in the functional view
#   (9_eco_func_slack.tsv) and 2 ns in shift.
#
# 9_eco_skew.odb -> 9_eco.odb

source flow/config.tcl
source flow/pad_nets.tcl
source flow/eco_lib.tcl
set_thread_count $thread_count

eco_load $build_dir/9_eco_skew.odb [list constraints/shift.sdc]
set block [ord::get_db_block]

eco_extract $build_dir/9_eco_skew.odb 9_eco_shift_before
eco_report "shift view before the ECO"

set delay_cell   sg13g2_dlygate4sd3_1
set hold_margin  0.05
set shift_setup  2.0
set func_setup   1.5

# The functional view's setup slack of each register data pin
set func_slack [dict create]
set channel [open $build_dir/9_eco_func_slack.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line \t] pin slack
  dict set func_slack $pin $slack
}
close $channel

set before [eco_begin]

# A pin by its full name: brackets in the name are escaped, since the
# timer reads the name as a pattern.
proc pin_named {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# ------------------------------------------------------------------
# scan_en
# ------------------------------------------------------------------

proc scan_en_hold_slack {} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 110 "no hold path from scan_en"
  }
  return [get_property [lindex $paths 0] slack]
}

set scan_en_pad [$block findInst u_pad_scan_en]
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
set x 0
set y 0
set loads 0
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
}
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {$x / $loads / double($dbu)}] [expr {$y / $loads / double($dbu)}]]
set scan_en_cells 0
for {set count 1} {$count <= 4} {incr count} {
  set slack [scan_en_hold_slack]
  utl::info FLW 111 "scan_en hold slack [format %.3f $slack] ns with $scan_en_cells delay cells"
  if {$slack >= $hold_margin} {
    break
  }
  insert_buffer -buffer_cell $delay_cell -net [get_nets [$scan_en_net getName]] \
    -location $location -buffer_name eco_scan_en_$count -net_name eco_scan_en_net_$count
  incr scan_en_cells
}

# ------------------------------------------------------------------
# Chain links and capture pins
# ------------------------------------------------------------------

set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set report $build_dir/9_eco_shift_hold_$round.txt
  report_checks -path_delay min -slack_max $hold_margin -group_path_count 10000 \
    -endpoint_path_count 1 -format end > $report
  set pins {}
  set declined {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+/(D|SCD|SCE))\s} $line -> name]} {
      continue
    }
    set pin [pin_named $name]
    set setup [get_property $pin slack_max]
    set functional [expr {[dict exists $func_slack $name] ? [dict get $func_slack $name] : "INF"}]
    if {$setup > $shift_setup && ($functional eq "INF" || $functional > $func_setup)} {
      lappend pins $name
    } else {
      lappend declined "$name (shift setup $setup, functional $functional)"
    }
  }
  close $channel
  set pins [lsort -unique $pins]
  utl::info FLW 112 "hold round $round: [llength $pins] pins get a delay cell, [llength $declined] declined"
  foreach entry $declined {
    utl::info FLW 113 "declined: $entry"
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach name $pins {
    insert_buffer -buffer_cell $delay_cell -load_pins [pin_named $name] \
      -buffer_name eco_shift_hold_$mended -net_name eco_shift_hold_net_$mended
    incr mended
  }
}
utl::info FLW 114 "$scan_en_cells delay cells on scan_en, $mended at single pins"

# Nets that are constant in func and bist, such as scan_en's tree, meet
# their capacitance limit only here (run route-10 trial: a scan_en
# fanout buffer at 314 fF against 300 at slow).
upsize_capacitance_violators 9_eco_shift

eco_report "shift view after the delay cells, before routing"

eco_finish $before 9_eco_shift

report_design_area
write_db $build_dir/9_eco.odb

eco_extract $build_dir/9_eco.odb 9_eco_shift_after
eco_report "shift view after the ECO"
