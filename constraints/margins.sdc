# ------------------------------------------------------------------
# margins.sdc    Uncertainty, derates and clock propagation
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Uncertainty
# ------------------------------------------------------------------

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Clock propagation
# ------------------------------------------------------------------

# clocks stay ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
