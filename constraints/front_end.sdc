# ------------------------------------------------------------------
# front_end.sdc    Sample inputs on fe_clk and the capture crossing
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Sample inputs
# ------------------------------------------------------------------

# Budgets count from the clock's edge at its pad.
set front_end_clock [list -clock fe_clk]
set samples [get_ports {fe_i* fe_q*}]

set_input_delay {*}$front_end_clock -max 220.0 $samples
set_input_delay {*}$front_end_clock -min 220.0 $samples

# ------------------------------------------------------------------
# Crossings with clk
# ------------------------------------------------------------------

# The held word is stable for 16 fe_clk periods and is taken only after
# its flag has passed a two-flop synchronizer on clk. One core period
# bounds the word and flag skew, and hold is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks clk]

# Capture enable clears the front-end reset synchronizer asynchronously,
# and its release is retimed by two fe_clk flops. One core period bounds
# it, and removal is not checked across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fe_clk]
