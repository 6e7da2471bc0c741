# ------------------------------------------------------------------
# pads.sdc    Board edges and loads at the pad ring
# ------------------------------------------------------------------

set_input_transition 1.0 [all_inputs]

# 10 pF of board load, in the Liberty unit (pF)
set_load 10.0 [all_outputs]
