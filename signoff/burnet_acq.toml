# ------------------------------------------------------------------
# burnet_acq.toml    Sign-off of the 140 MHz product
# ------------------------------------------------------------------

include = ["signoff/burnet_acq.limits.toml", "signoff/burnet_acq.chip.toml", "signoff/macro_access.toml"]
design  = "design.json"

# The two configurations run side by side in make signoff, so every
# tool's time-out is doubled.
patience = 2

# The product and the 150 MHz grade share one layout, which the flow
# closes at the grade's period.
[files]
synth = "build/burnet_acq/1_synth.v"
odb   = "build/burnet_acq/10_final.odb"
gds   = "build/burnet_acq/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.1428" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CORE_PERIOD = "7.1428" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.1428" }

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The virus load: every bank correlating at full rate, streaming part
# only. The power check weights each SRAM access with the product of its
# enables' duties, and the enables of a port share a net, so the access
# power that it misses is added per macro kind from the workload's own
# count (signoff/macro_access.toml, written by make macro-access).
[power]
workload = "test=workload +fe_period_ns=488.28125"
from_ns  = "stream_from_ns"
to_ns    = "stream_to_ns"

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# the virus power with the clock tree built for power
[[goal]]
figure = "power_mw"
max    = 85.0

# setup margin at the slow corner in every mode
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.10

[[goal]]
figure = "setup_slack_bist_slow_1p08V_125C_ns"
min    = 0.10

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min    = 0.10

# hold margin, worst of every mode and corner
[[goal]]
figure = "hold_slack_ns"
min    = 0.05
