# ------------------------------------------------------------------
# repair_lib.tcl    Setup repair without chains of rebuffer cells
# ------------------------------------------------------------------

# repair_timing's buffering move isolates a net's less critical loads
# behind buffers, and on a later pass can string dozens of them in
# series on that side path. On the placed database of the first run
# with extraction-correlated wires, 27 sg13g2_buf_1 stood in series
# within 15 um between two gates of the peak sorter's flush path and
# took 2.8 ns of its 7.14 ns period (WNS -0.926 ns after legalization).

# Returns the rebuffer cells that drive, or are driven by, another
# rebuffer cell with no other load.
proc rebuffer_chain_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      lappend cells [$inst getName] [[lindex $loads 0] getName]
    }
  }
  return [lsort -unique $cells]
}

# Repairs setup, takes out the chains that the repair left, and repairs
# again, for at most three rounds. The last round does not buffer. A
# first round that leaves no chain but misses its margin gets a second
# one: in release 1.1 the second round took placement from -0.105 to
# +0.397 ns, and with no chain to remove, run spares-3 kept the first
# round's +0.015 ns and lost 0.12 ns more in legalization.
proc repair_setup {args} {
  set margin 0.0
  set index [lsearch -exact $args -setup_margin]
  if {$index >= 0} {
    set margin [lindex $args [expr {$index + 1}]]
  }
  for {set round 1} {$round <= 3} {incr round} {
    if {$round < 3} {
      repair_timing -setup {*}$args
    } else {
      repair_timing -setup -skip_buffering {*}$args
    }
    set chain [rebuffer_chain_cells]
    utl::info FLW 70 "setup repair round $round: [llength $chain] rebuffer cells in series"
    if {[llength $chain] == 0} {
      set slack [sta::worst_slack -max]
      if {$round > 1 || $slack >= $margin} {
        return
      }
      utl::info FLW 71 [format "setup repair round %d: %.3f ns against a margin of %.3f ns, once more" \
        $round $slack $margin]
      continue
    }
    # remove_buffers with no argument would take out every buffer,
    # the clock tree's too, so the list is never empty here.
    remove_buffers {*}$chain
    repair_design
  }
}
